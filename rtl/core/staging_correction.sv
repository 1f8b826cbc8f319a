module staging_correction (
  input  logic [71:0] old,
  input  logic [63:0] base,
  input  logic [7:0]  covered,
  output logic [7:0]  syndrome,
  output logic        error,
  output logic [63:0] placed
);

  logic [63:0] flip;

  staging_syndrome tree (.word(old), .syndrome);

  always_comb begin
    flip = secded_pkg::corrected_data(64'h0, syndrome);
    for (int l = 0; l < 8; l++)
      placed[8*l +: 8] = base[8*l +: 8] ^ (covered[l] ? 8'h00 : flip[8*l +: 8]);
    error = syndrome != 8'h00;
  end

endmodule
