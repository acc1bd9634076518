# the repair step after placement reads no list of barred cells by itself
set_dont_use $::env(DONT_USE_CELLS)
