module pending_rest_miter (
  input  logic [15:0] pending,
  output logic        same
);

  function automatic logic [3:0] lowest_of(input logic [15:0] bits);
    logic [3:0] index;
    index = '0;
    for (int i = 15; i >= 0; i--)
      if (bits[i]) index = 4'(i);
    return index;
  endfunction

  logic [15:0] decoded;

  always_comb begin
    decoded = pending;
    decoded[lowest_of(pending)] = 1'b0;
  end

  assign same = decoded == (pending & (pending - 16'd1));

endmodule
