// =============================================================================
// fbc_port_trace.sv  Block outputs at every core edge that changes them
// =============================================================================

module fbc_port_trace (
  input logic         clk_core,
  input logic         in_ready,
  input logic         out_valid,
  input logic         out_last,
  input logic [511:0] out_data
);

  string        path;
  int           handle;
  int           edge_number;
  logic [514:0] ports;
  logic [514:0] ports_seen;

  assign ports = {in_ready, out_valid, out_last, out_data};

  // Without +port_trace=FILE nothing is written
  initial begin
    handle = 0;
    if ($value$plusargs("port_trace=%s", path)) begin
      handle = $fopen(path, "w");
      if (handle == 0) begin
        $error("cannot write the port trace %s", path);
      end
    end
  end

  always @(posedge clk_core) begin
    edge_number++;
    if ((handle != 0) && (ports !== ports_seen)) begin
      $fdisplay(handle, "%0d %b %b %b %h", edge_number, in_ready, out_valid, out_last, out_data);
    end
    ports_seen = ports;
  end

  final begin
    if (handle != 0) begin
      $fclose(handle);
    end
  end

endmodule

bind fbc fbc_port_trace u_port_trace (
  .clk_core  (clk_core),
  .in_ready  (in_ready),
  .out_valid (out_valid),
  .out_last  (out_last),
  .out_data  (out_data)
);
