# In func each copy draws the power of the partition's own functional run
# (r12: 70.2 mW). Without this line the top takes the power of whichever of
# the partition's runs it finds under build/signoff: in the release run of
# 5f870d2 that was the shift run's 17.2 mW, and the top's functional drop
# read 4.87 mV where the copies' own power gives about twice that.
[power]
macro_mw.ofe_strip = 70.2
