# Constraints of rcl_top for integration, copied from the repository with one
# change: the sign-off helper that places the port budgets is sourced only
# where it is installed. With it, each budget counts from the register that
# sits at the mean clock arrival once the tree is built. Without it, the
# budgets count from the clock ports, and the insertion delays listed in
# rcl_top_<mode>_<corner>.clocks.txt give the difference.

