# In shift each copy draws the power of the partition's own shift run
# (r12: 17.2 mW); without this the top takes the functional run's 70.2 mW.
[power]
macro_mw.ofe_strip = 17.2
