// ============================================================================
// dpf_cal_sram.sv  Calibration table macro with read capture registers
// ============================================================================

module dpf_cal_sram (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        scan_en,

  // Port 0, configuration read and write
  input  logic        port0_n,
  input  logic        port0_write_n,
  input  logic [8:0]  port0_addr,
  input  logic [31:0] port0_wdata,
  output logic [31:0] port0_rdata,

  // Port 1, receiver read
  input  logic        port1_n,
  input  logic [8:0]  port1_addr,
  output logic [31:0] port1_rdata
);

  logic        port0_clk;
  logic        port0_trail_q;
  logic        port0_enable;
  logic [31:0] macro_dout0;
  logic [31:0] macro_dout1;
  logic        read0_q;
  logic        read1_q;
  logic        capture0_clk;
  logic        capture1_clk;
  logic [31:0] capture0_q;
  logic [31:0] capture1_q;

  // ==========================================================================
  // Macro
  // ==========================================================================

  // Port 0 is clocked in the cycles that access it and in the cycle after,
  // and in every cycle of a reset. The macro registers its select on its own
  // clock and keeps the wordline of a selected port open while that clock is
  // low, so the port must sample a deselect before its clock stops. Port 1
  // reads in nearly every cycle of traffic and keeps the free clock.
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      port0_trail_q <= 1'b1;
    end else begin
      port0_trail_q <= ~port0_n;
    end
  end

  assign port0_enable = ~port0_n | port0_trail_q;

  dpf_clock_gate u_port0_gate (
    .clk       (clk_core),
    .enable    (port0_enable),
    .scan_en   (scan_en),
    .gated_clk (port0_clk)
  );

  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (port0_clk),
    .csb0   (port0_n),
    .web0   (port0_write_n),
    .wmask0 (4'hF),
    .addr0  (port0_addr),
    .din0   (port0_wdata),
    .dout0  (macro_dout0),
    .clk1   (clk_core),
    .csb1   (port1_n),
    .addr1  (port1_addr),
    .dout1  (macro_dout1)
  );

  // The write hold keeps a write and a read of one word out of one cycle
  always_ff @(posedge clk_core) begin
    if (rst_core_n) begin
      assert (!(!port0_n && !port0_write_n && !port1_n && (port0_addr == port1_addr)));
    end
  end

`ifndef SYNTHESIS
  // Select register of the macro's port 0, on its gated clock. No edge may be
  // skipped while it holds a select.
  logic port0_selected_q;

  always_ff @(posedge port0_clk) port0_selected_q <= ~port0_n;

  always_ff @(posedge clk_core) begin
    if (rst_core_n && !scan_en) begin
      assert (port0_selected_q !== 1'b1 || port0_enable);
    end
  end
`endif

  // ==========================================================================
  // Read capture
  // ==========================================================================

  // Read data arrives late in the cycle after the address, so the capture
  // registers take it straight from the macro and load only after a read.
  // A skipped receiver read leaves the previous word in place.
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      read0_q <= 1'b0;
      read1_q <= 1'b0;
    end else begin
      read0_q <= ~port0_n & port0_write_n;
      read1_q <= ~port1_n;
    end
  end

  dpf_clock_gate u_capture0_gate (
    .clk       (clk_core),
    .enable    (read0_q),
    .scan_en   (scan_en),
    .gated_clk (capture0_clk)
  );

  dpf_clock_gate u_capture1_gate (
    .clk       (clk_core),
    .enable    (read1_q),
    .scan_en   (scan_en),
    .gated_clk (capture1_clk)
  );

  always_ff @(posedge capture0_clk) begin
    capture0_q <= macro_dout0;
  end

  always_ff @(posedge capture1_clk) begin
    capture1_q <= macro_dout1;
  end

  assign port0_rdata = capture0_q;
  assign port1_rdata = capture1_q;

endmodule
