read_slang formal/equiv/word_after.sv --top word_after_miter
proc
flatten
opt
sat -prove same 1 -verify -show-ports
