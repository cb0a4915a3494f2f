// ============================================================================
// dpf_ring_sram.sv  Vertex ring macro with read capture register
// ============================================================================

module dpf_ring_sram (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        scan_en,

  // Port 0, beat write
  input  logic        write_n,
  input  logic [7:0]  write_addr,
  input  logic [31:0] write_data,

  // Port 1, slot read
  input  logic        read_n,
  input  logic [7:0]  read_addr,
  output logic [31:0] read_data
);

  logic        write_clk;
  logic        read_clk;
  logic        write_trail_q;
  logic        read_trail_q;
  logic        write_enable;
  logic        read_enable;
  logic [31:0] port0_unused_data;
  logic [31:0] macro_dout1;
  logic        read_q;
  logic        capture_clk;
  logic [31:0] capture_q;

  // ==========================================================================
  // Macro
  // ==========================================================================

  // Each port is clocked in the cycles that access it and in the cycle after,
  // and in every cycle of a reset. The macro registers its select on its own
  // clock and keeps the wordline of a selected port open while that clock is
  // low, so a port must sample a deselect before its clock stops.
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      write_trail_q <= 1'b1;
      read_trail_q  <= 1'b1;
    end else begin
      write_trail_q <= ~write_n;
      read_trail_q  <= ~read_n;
    end
  end

  assign write_enable = ~write_n | write_trail_q;
  assign read_enable  = ~read_n | read_trail_q;

  dpf_clock_gate u_write_gate (
    .clk       (clk_core),
    .enable    (write_enable),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  dpf_clock_gate u_read_gate (
    .clk       (clk_core),
    .enable    (read_enable),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
    .clk0   (write_clk),
    .csb0   (write_n),
    .web0   (1'b0),
    .wmask0 (4'hF),
    .addr0  (write_addr),
    .din0   (write_data),
    .dout0  (port0_unused_data),
    .clk1   (read_clk),
    .csb1   (read_n),
    .addr1  (read_addr),
    .dout1  (macro_dout1)
  );

  // A beat for the slot being read is late, so it is never written
  always_ff @(posedge clk_core) begin
    if (rst_core_n) begin
      assert (!(!write_n && !read_n && (write_addr == read_addr)));
    end
  end

`ifndef SYNTHESIS
  // Select registers of the macro's ports, on their gated clocks. No edge
  // may be skipped while one of them holds a select.
  logic write_selected_q;
  logic read_selected_q;

  always_ff @(posedge write_clk) write_selected_q <= ~write_n;
  always_ff @(posedge read_clk)  read_selected_q  <= ~read_n;

  always_ff @(posedge clk_core) begin
    if (rst_core_n && !scan_en) begin
      assert (write_selected_q !== 1'b1 || write_enable);
      assert (read_selected_q !== 1'b1 || read_enable);
    end
  end
`endif

  // ==========================================================================
  // Read capture
  // ==========================================================================

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      read_q <= 1'b0;
    end else begin
      read_q <= ~read_n;
    end
  end

  dpf_clock_gate u_capture_gate (
    .clk       (clk_core),
    .enable    (read_q),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture_q <= macro_dout1;
  end

  assign read_data = capture_q;

endmodule
