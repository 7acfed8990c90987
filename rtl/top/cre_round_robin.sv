// =============================================================================
// cre_round_robin.sv
// Round-robin arbiter starting after the last grant
// =============================================================================

module cre_round_robin #(
  parameter int SOURCES = 4
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [SOURCES-1:0] request,
  input  logic               take,
  output logic [SOURCES-1:0] grant
);

  localparam int INDEX_BITS = $clog2(SOURCES);

  logic [INDEX_BITS-1:0] last_index;
  logic [INDEX_BITS-1:0] grant_index;

  // First request after the last grant
  always_comb begin
    grant       = '0;
    grant_index = last_index;
    for (int offset = SOURCES; offset >= 1; offset--) begin
      if (request[(int'(last_index) + offset) % SOURCES]) begin
        grant       = '0;
        grant_index = INDEX_BITS'((int'(last_index) + offset) % SOURCES);
      end
    end
    if (|request) begin
      grant[grant_index] = 1'b1;
    end
  end

  // Reset to the highest index, so source 0 wins first
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_index <= INDEX_BITS'(SOURCES - 1);
    end else if (take && |request) begin
      last_index <= grant_index;
    end
  end

endmodule
