# mor_sector functional constraints with a multicycle exception from the
# two low pT bits of slot 0's first-stage word, which only release 1.0's
# rank rule reads. Release 3.0's synthesis removes both registers.
source constraints/mor_sector.func.sdc

set_multicycle_path -setup 2 -from [get_cells {c1_words\[40\]* c1_words\[41\]*}]
set_multicycle_path -hold 1 -from [get_cells {c1_words\[40\]* c1_words\[41\]*}]
