# the timing repair after placement runs in a session of its own, which
# does not carry the flow's list of barred cells
set_dont_use $::env(DONT_USE_CELLS)
