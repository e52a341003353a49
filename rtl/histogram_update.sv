// Histogram update of both banks, with the zero fill after reset.
module histogram_update #(
  parameter int BINS = 64
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             update_count,
  input  logic             update_tag,
  input  logic [$clog2(BINS)+1:0] update_address,
  input  logic [1:0]       update_byte,

  input  logic             scan_read,
  input  logic             scan_bank,
  input  logic [$clog2(BINS)+1:0] scan_address,

  output logic [1:0]       read_enable,
  output logic [1:0][$clog2(BINS)+1:0] read_address,
  input  logic [1:0][31:0] read_data,
  output logic [1:0]       write_enable,
  output logic [1:0][$clog2(BINS)+1:0] write_address,
  output logic [1:0][31:0] write_data,

  output logic [1:0][31:0] scan_word,
  output logic             clearing,
  output logic             count_saturated
);

  localparam int ADDRESS_BITS = $clog2(BINS) + 2;

  logic [ADDRESS_BITS-1:0] clear_address;
  logic [1:0] saturated;

  // RESET FILL
  // SRAM contents are not reset, so both banks are written with zero once.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clearing <= 1'b1;
      clear_address <= ADDRESS_BITS'(0);
    end else if (clearing) begin
      clear_address <= clear_address + ADDRESS_BITS'(1);
      if (clear_address == ADDRESS_BITS'(4 * BINS - 1)) begin
        clearing <= 1'b0;
      end
    end
  end

  // BANKS
  bank_update #(
    .BINS (BINS)
  ) u_bank_update0 (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .clear_write   (clearing),
    .clear_address (clear_address),
    .hit_read      (update_count & ~update_tag),
    .hit_address   (update_address),
    .hit_byte      (update_byte),
    .scan_read     (scan_read & ~scan_bank),
    .scan_address  (scan_address),
    .read_enable   (read_enable[0]),
    .read_address  (read_address[0]),
    .read_data     (read_data[0]),
    .write_enable  (write_enable[0]),
    .write_address (write_address[0]),
    .write_data    (write_data[0]),
    .word          (scan_word[0]),
    .saturated     (saturated[0])
  );

  bank_update #(
    .BINS (BINS)
  ) u_bank_update1 (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .clear_write   (clearing),
    .clear_address (clear_address),
    .hit_read      (update_count & update_tag),
    .hit_address   (update_address),
    .hit_byte      (update_byte),
    .scan_read     (scan_read & scan_bank),
    .scan_address  (scan_address),
    .read_enable   (read_enable[1]),
    .read_address  (read_address[1]),
    .read_data     (read_data[1]),
    .write_enable  (write_enable[1]),
    .write_address (write_address[1]),
    .write_data    (write_data[1]),
    .word          (scan_word[1]),
    .saturated     (saturated[1])
  );

  // SATURATION EVENT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_saturated <= 1'b0;
    end else begin
      count_saturated <= |saturated;
    end
  end

endmodule
