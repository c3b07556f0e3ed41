# Hand-off views of the base outline
