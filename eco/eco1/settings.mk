# the classifier's registers, whose rule 1 changes in release 1.1
ECO_SCOPE := u_class.*

# Setup margin, in ps, to which the patch's own cells are repaired on the global routes.
# The released design's worst path has 35.1 ps at sign-off, and global-route estimates
# read within about 10 ps of it.
ECO_SETUP_MARGIN := 45
