module staging_syndrome (
  input  logic [71:0] word,
  output logic [7:0]  syndrome
);

  assign syndrome = secded_pkg::syndrome_of(word);

endmodule
