# Timer for the flat sign-off scripts

# The router's timer reads OpenROAD's Tcl and times the flat design in seconds, where sta takes
# many minutes. It links the design from Liberty alone, which LPN-0068 notes.
FLAT_TIMER := laypnr -threads 4 -no_init -exit
