# expect: spare_dont_touch
# message: cannot be checked from a DEF
# The placed DEF, which keeps no dont_touch, read in place of the database. The case changes nothing.
