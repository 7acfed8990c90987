// =============================================================================
// cre_skid_buffer.sv
// Two-entry stream register with registered ready
// =============================================================================

module cre_skid_buffer #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             in_take;
  logic             out_take;
  logic             main_load;
  logic             skid_valid_next;

  assign in_take  = in_valid & in_ready;
  assign out_take = out_valid & out_ready;

  // Main register refills when it is empty or drains
  assign main_load = out_take | ~out_valid;

  always_comb begin
    skid_valid_next = skid_valid;
    if (main_load) begin
      skid_valid_next = 1'b0;
    end else if (in_take) begin
      skid_valid_next = 1'b1;
    end
  end

  // Output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_data  <= '0;
    end else if (main_load) begin
      if (skid_valid) begin
        out_valid <= 1'b1;
        out_data  <= skid_data;
      end else begin
        out_valid <= in_take;
        out_data  <= in_data;
      end
    end
  end

  // Skid register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
      skid_data  <= '0;
      in_ready   <= 1'b0;
    end else begin
      skid_valid <= skid_valid_next;
      in_ready   <= ~skid_valid_next;
      if (in_take && !main_load) begin
        skid_data <= in_data;
      end
    end
  end

endmodule
