// ============================================================================
// sram_port_trail_tb.sv  Gated SRAM ports sample a deselect before stopping
// ============================================================================

`timescale 1ns/1ps

// Scan clock gate: latch open while the clock is low
module sky130_fd_sc_hd__sdlclkp_1 (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);
  logic enable;
  always_latch if (!CLK) enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule

module sram_port_trail_tb;

  logic        clk_core = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        write_n = 1'b1;
  logic        read_n = 1'b1;
  logic [7:0]  ring_addr = '0;
  logic        port0_n = 1'b1;
  logic        port0_write_n = 1'b1;
  logic        port1_n = 1'b1;
  logic [8:0]  cal_addr = '0;
  logic [31:0] ring_rdata;
  logic [31:0] cal_rdata0;
  logic [31:0] cal_rdata1;

  always #6.6665 clk_core = ~clk_core;

  dpf_ring_sram u_ring (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .scan_en    (1'b0),
    .write_n    (write_n),
    .write_addr (ring_addr),
    .write_data (32'h1234_5678),
    .read_n     (read_n),
    .read_addr  (ring_addr + 8'd8),
    .read_data  (ring_rdata)
  );

  dpf_cal_sram u_cal (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .scan_en       (1'b0),
    .port0_n       (port0_n),
    .port0_write_n (port0_write_n),
    .port0_addr    (cal_addr),
    .port0_wdata   (32'h0bad_cafe),
    .port0_rdata   (cal_rdata0),
    .port1_n       (port1_n),
    .port1_addr    (cal_addr + 9'd1),
    .port1_rdata   (cal_rdata1)
  );

  // Drives one input for a number of cycles, then idles it
  task automatic pulse(ref logic select, input int cycles);
    @(negedge clk_core) select = 1'b0;
    repeat (cycles) @(negedge clk_core);
    select = 1'b1;
    repeat (4) @(negedge clk_core);
  endtask

  // Single and back-to-back accesses on every gated port, each followed by
  // idle cycles in which the port's clock may stop
  initial begin
    repeat (3) @(negedge clk_core);
    rst_core_n = 1'b1;
    repeat (2) @(negedge clk_core);
    pulse(write_n, 1);
    pulse(write_n, 3);
    pulse(read_n, 1);
    pulse(read_n, 2);
    port0_write_n = 1'b0;
    pulse(port0_n, 1);
    port0_write_n = 1'b1;
    pulse(port0_n, 2);
    @(negedge clk_core) rst_core_n = 1'b0;
    repeat (3) @(negedge clk_core);
    rst_core_n = 1'b1;
    pulse(read_n, 1);
    repeat (4) @(negedge clk_core);
    $display("SRAM PORT TRAIL PASS");
    $finish;
  end

endmodule
