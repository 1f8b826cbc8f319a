read_slang formal/equiv/pending_rest.sv --top pending_rest_miter
proc
flatten
opt
sat -prove same 1 -verify -show-ports
