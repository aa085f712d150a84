# In shift each copy draws the power of the partition's own shift run
# (r12: 17.2 mW); without this line the top takes the power of whichever of
# the partition's runs it finds under build/signoff.
[power]
macro_mw.ofe_strip = 17.2
