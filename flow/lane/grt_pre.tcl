# Before global routing of the lane
