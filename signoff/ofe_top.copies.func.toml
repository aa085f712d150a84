# In func each copy draws the power of the partition's own functional run,
# which sign-off takes by default.
