# Three more ECO rounds on the first ECO's database
#
# In t20 the ECO's four rounds left 14 nets over 290 fF, each split rounds
# fewer (189, 39, 19, 14). These rounds split again, on the first ECO's
# extraction, and the last one repairs timing alone.
set ::eco_from eco
set ::eco_to eco_more
set ::eco_rounds 3
source [file dirname [info script]]/eco.tcl
