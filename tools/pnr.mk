PNR ?= laypnr

# the tree builder spends skew on data paths unless a limit bounds it, in ps
CTS_OPTIONS ?= -max_skew 40
export CTS_OPTIONS

# the hand-off timing views are written with the router's timer set as sign-off times
VIEW_HOOK ?= tools/views.tcl
