# operators
# The lane is flattened, but its aggregate operators keep their boundary, so
# that each is mapped for delay on its own.
setattr -mod -set keep_hierarchy 1 wfe_combine* wfe_reduce*
