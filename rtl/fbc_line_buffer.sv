// =============================================================================
// fbc_line_buffer.sv  Two sets of four line buffer banks
// =============================================================================

module fbc_line_buffer (
  input  logic         clk,
  input  logic         scan_mode,
  input  logic         write_en,
  input  logic         write_set,
  input  logic [7:0]   write_addr,
  input  logic [511:0] write_data,
  input  logic         read_en,
  input  logic         read_set,
  input  logic [7:0]   read_addr,
  output logic [511:0] read_data
);

  logic [1:0]          set_read;
  logic [1:0]          set_write;
  logic [1:0][7:0]     set_addr;
  logic [1:0][511:0]   set_data;
  logic                read_set_last;

  // Set select. A set is never read and written in one cycle, so each set
  // takes the write address whenever it is written.
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      set_read[s]  = read_en && (read_set == 1'(s));
      set_write[s] = write_en && (write_set == 1'(s));
      set_addr[s]  = set_write[s] ? write_addr : read_addr;
    end
  end

  // Banks, word m of a row in bank m
  fbc_sram_256x128 u_set0_bank0 (
    .clk       (clk),
    .scan_mode (scan_mode),
    .read_en   (set_read[0]),
    .write_en  (set_write[0]),
    .addr      (set_addr[0]),
    .wdata     (write_data[127:0]),
    .rdata     (set_data[0][127:0])
  );

  fbc_sram_256x128 u_set0_bank1 (
    .clk       (clk),
    .scan_mode (scan_mode),
    .read_en   (set_read[0]),
    .write_en  (set_write[0]),
    .addr      (set_addr[0]),
    .wdata     (write_data[255:128]),
    .rdata     (set_data[0][255:128])
  );

  fbc_sram_256x128 u_set0_bank2 (
    .clk       (clk),
    .scan_mode (scan_mode),
    .read_en   (set_read[0]),
    .write_en  (set_write[0]),
    .addr      (set_addr[0]),
    .wdata     (write_data[383:256]),
    .rdata     (set_data[0][383:256])
  );

  fbc_sram_256x128 u_set0_bank3 (
    .clk       (clk),
    .scan_mode (scan_mode),
    .read_en   (set_read[0]),
    .write_en  (set_write[0]),
    .addr      (set_addr[0]),
    .wdata     (write_data[511:384]),
    .rdata     (set_data[0][511:384])
  );

  fbc_sram_256x128 u_set1_bank0 (
    .clk       (clk),
    .scan_mode (scan_mode),
    .read_en   (set_read[1]),
    .write_en  (set_write[1]),
    .addr      (set_addr[1]),
    .wdata     (write_data[127:0]),
    .rdata     (set_data[1][127:0])
  );

  fbc_sram_256x128 u_set1_bank1 (
    .clk       (clk),
    .scan_mode (scan_mode),
    .read_en   (set_read[1]),
    .write_en  (set_write[1]),
    .addr      (set_addr[1]),
    .wdata     (write_data[255:128]),
    .rdata     (set_data[1][255:128])
  );

  fbc_sram_256x128 u_set1_bank2 (
    .clk       (clk),
    .scan_mode (scan_mode),
    .read_en   (set_read[1]),
    .write_en  (set_write[1]),
    .addr      (set_addr[1]),
    .wdata     (write_data[383:256]),
    .rdata     (set_data[1][383:256])
  );

  fbc_sram_256x128 u_set1_bank3 (
    .clk       (clk),
    .scan_mode (scan_mode),
    .read_en   (set_read[1]),
    .write_en  (set_write[1]),
    .addr      (set_addr[1]),
    .wdata     (write_data[511:384]),
    .rdata     (set_data[1][511:384])
  );

  // Read data of the set read last
  always_ff @(posedge clk) begin
    if (read_en) begin
      read_set_last <= read_set;
    end
  end

  assign read_data = set_data[read_set_last];

endmodule
