# Release 3.0 keeps release 1.0's constraints: the outline changes no clock, port budget, load or mode, so the
# derivative's flow constraints are release 1.0's. A change for the compact outline goes here, not into constraints/.
source constraints/flow.sdc
