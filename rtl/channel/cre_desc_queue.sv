// =============================================================================
// cre_desc_queue.sv
// Descriptor acceptance and slot reservation
// =============================================================================

module cre_desc_queue
  import cre_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 bist_active,
  input  logic                 desc_valid,
  output logic                 desc_ready,
  input  logic [TAG_BITS-1:0]  desc_tag,
  input  logic [PAGE_BITS-1:0] desc_src_page,
  input  logic [1:0]           desc_target,
  input  logic                 slot_free,
  output logic                 desc_accept,
  output logic [TAG_BITS-1:0]  slot_tag [SLOTS],
  output logic [PAGE_BITS-1:0] slot_page [SLOTS],
  output logic [1:0]           slot_target [SLOTS],
  output logic                 idle
);

  logic [2:0] reserved_q;
  logic [2:0] reserved_next;
  logic [2:0] alloc_q;
  logic       desc_ready_q;
  logic       idle_q;

  assign desc_accept = desc_valid && desc_ready_q;

  // Reserved slot count
  always_comb begin
    reserved_next = reserved_q;
    if (desc_accept && !slot_free)
      reserved_next = reserved_q + 3'd1;
    else if (!desc_accept && slot_free)
      reserved_next = reserved_q - 3'd1;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reserved_q   <= '0;
      alloc_q      <= '0;
      desc_ready_q <= 1'b0;
      idle_q       <= 1'b1;
    end else begin
      reserved_q   <= reserved_next;
      desc_ready_q <= reserved_next != 3'(SLOTS) && !bist_active;
      idle_q       <= reserved_next == 3'd0;
      if (desc_accept)
        alloc_q <= alloc_q == 3'(SLOTS - 1) ? 3'd0 : alloc_q + 3'd1;
    end
  end

  assign desc_ready = desc_ready_q;
  assign idle       = idle_q;

  // Slot table
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic                 entry_clk;
    logic                 entry_enable;
    logic [TAG_BITS-1:0]  tag_q;
    logic [PAGE_BITS-1:0] page_q;
    logic [1:0]           target_q;

    assign entry_enable = desc_accept && alloc_q == 3'(slot);

    cre_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (entry_enable),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      tag_q    <= desc_tag;
      page_q   <= desc_src_page;
      target_q <= desc_target;
    end

    assign slot_tag[slot]    = tag_q;
    assign slot_page[slot]   = page_q;
    assign slot_target[slot] = target_q;
  end

  // Checks
  free_without_slot: assert property (@(posedge clk) disable iff (!rst_n)
    !slot_free || reserved_q != 3'd0);

  slot_overrun: assert property (@(posedge clk) disable iff (!rst_n)
    !desc_accept || reserved_q != 3'(SLOTS));

endmodule
