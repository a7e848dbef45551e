# OUTLINE
# The top's outline, slice places and macro places follow from the slice's
# outline, which is release 1.1's.
