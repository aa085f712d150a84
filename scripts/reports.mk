# timing across the hierarchy and the figures that sign-off does not measure
