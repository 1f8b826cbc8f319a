read_slang rtl/c2r_pkg.sv formal/equiv/word_after.sv --top word_after_miter
proc
flatten
opt
sat -prove same 1 -verify -show-ports
