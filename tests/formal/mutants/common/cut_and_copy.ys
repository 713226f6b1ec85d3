# inputs of the boxes compared, outputs shared by both copies
# Only wires named u_* are taken, so every instance of a harness must be named u_*.
select -set box_outputs @boxes %co1 w:u_* %i
select -set box_inputs @boxes %ci1 w:u_* %i @box_outputs %d
expose @box_inputs
delete @boxes
expose -input @box_outputs

# zero start
setundef -undriven -zero -init
opt_clean

rename -top gold
copy gold gate
