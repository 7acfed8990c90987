// =============================================================================
// cre_top_power.sv
// Board model of the switched VDD_CH supply
// =============================================================================

`timescale 1ns / 1ps

module cre_top_power (
  input  logic clk,
  input  logic vdd_ch_req,
  output logic vdd_ch_pgood
);

  int  up_delay;
  int  cut_cycles;
  int  on_cycles;
  int  requests;
  int  pgood_falls;
  bit  keep_on;
  bit  request_seen;
  logic pgood_next;
  logic pgood_scheduled;

  initial begin
    up_delay     = 24;
    cut_cycles   = 0;
    on_cycles    = 0;
    requests     = 0;
    pgood_falls  = 0;
    keep_on      = 0;
    request_seen = 0;
    vdd_ch_pgood = 0;
    pgood_scheduled = 0;
  end

  // Supply in range a fixed time after the request, unless cut. With keep_on
  // set the board holds VDD_CH on whatever the request.
  always @(posedge clk) begin
    if (vdd_ch_req && !request_seen) begin
      requests++;
    end
    request_seen = vdd_ch_req;
    if (cut_cycles > 0) begin
      cut_cycles--;
      on_cycles = 0;
    end else if (vdd_ch_req || keep_on) begin
      if (on_cycles < up_delay) begin
        on_cycles++;
      end
    end else begin
      on_cycles = 0;
    end
    pgood_next = (vdd_ch_req || keep_on) && cut_cycles == 0 && on_cycles >= up_delay;
    if (vdd_ch_pgood && !pgood_next) begin
      pgood_falls++;
    end
    // pgood is asynchronous to both clocks, so it moves between edges. Only
    // a change is scheduled, since every delayed update costs the simulator
    // a time step of its own.
    if (pgood_next != pgood_scheduled) begin
      pgood_scheduled = pgood_next;
      vdd_ch_pgood <= #1.3 pgood_next;
    end
  end

  // Drop power-good for a number of cycles, then follow the request again
  task automatic cut(input int cycles);
    cut_cycles = cycles;
  endtask

endmodule
