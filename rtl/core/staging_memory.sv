module staging_memory
  import c2r_pkg::*;
(
  input  logic             clk,
  input  logic             rst,

  input  logic             fill_half,
  input  chunk_t           chunk [LANES],
  output logic             crossbar_ready,
  output logic             crossbar_idle,

  input  bank_read_t       bank_read [BANKS],
  output bank_data_t       bank_data [BANKS],

  input  logic             sweep_start,
  input  logic             sweep_half,
  output logic [BANKS-1:0] sweep_busy,

  output logic [BANKS-1:0] rmw_error,
  output logic [BANKS-1:0] rmw_error_uncorrectable,
  output logic [BANKS-1:0] rmw_error_half,
  output logic [8:0]       rmw_error_word [BANKS],
  output logic [BANKS-1:0] read_error,
  output logic [BANKS-1:0] read_error_uncorrectable,
  output logic [BANKS-1:0] read_error_half,
  output logic [8:0]       read_error_word [BANKS]
);

  bank_write_t      bank_write [BANKS];
  logic [BANKS-1:0] bank_idle;

  crossbar crossbar (
    .clk,
    .rst,
    .fill_half,
    .chunk,
    .crossbar_ready,
    .crossbar_idle,
    .bank_write,
    .bank_idle
  );

  for (genvar b = 0; b < BANKS; b++) begin : bank
    staging_bank staging_bank (
      .clk,
      .rst,
      .write                    (bank_write[b]),
      .idle                     (bank_idle[b]),
      .read                     (bank_read[b]),
      .read_data                (bank_data[b]),
      .sweep_start,
      .sweep_half,
      .sweep_busy               (sweep_busy[b]),
      .rmw_error                (rmw_error[b]),
      .rmw_error_uncorrectable  (rmw_error_uncorrectable[b]),
      .rmw_error_half           (rmw_error_half[b]),
      .rmw_error_word           (rmw_error_word[b]),
      .read_error               (read_error[b]),
      .read_error_uncorrectable (read_error_uncorrectable[b]),
      .read_error_half          (read_error_half[b]),
      .read_error_word          (read_error_word[b])
    );
  end

endmodule
