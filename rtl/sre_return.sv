// ----------------------------------------------------------------------
// sre_return.sv    Return port, line buffer and credit counter
// ----------------------------------------------------------------------

module sre_return
  import sre_pkg::*;
(
  input  logic                  clk_core,
  input  logic                  rst_n,

  // Return port
  input  logic                  ret_valid,
  input  logic [TAG_W-1:0]      ret_tag,
  input  logic [32*ELEMS-1:0]   ret_data,
  output logic                  ret_credit,

  // Tracker
  output logic                  arrival_valid,
  output logic [TAG_W-1:0]      arrival_tag,
  input  logic                  arrival_drop,
  input  logic [1:0]            arrival_stream,
  input  logic [TAGS-1:0]       snoop_drop,

  // Dispatch
  output logic                  head_valid,
  output logic [TAG_W-1:0]      head_tag,
  output logic [1:0]            head_stream,
  output logic [32*ELEMS-1:0]   head_data,
  input  logic                  head_take
);

  // ----------------------------------------------------------------------
  // Return port register
  // ----------------------------------------------------------------------

  logic [32*ELEMS-1:0] port_data;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      arrival_valid <= 1'b0;
    end else begin
      arrival_valid <= ret_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    arrival_tag <= ret_tag;
    port_data   <= ret_data;
  end

  // ----------------------------------------------------------------------
  // Line buffer
  // ----------------------------------------------------------------------

  localparam int GROUPS  = 8;
  localparam int GROUP_W = 32 * ELEMS / GROUPS;

  // Slots are written and released in ring order. A line dropped by a snoop
  // stays in its slot as a dead entry until the read side reaches it and
  // skips it, so the order of the remaining lines never has to move.
  // Snoop drops are registered before they reach the slots, and the head
  // is masked by them in the next cycle, so a dropped line never leaves.
  logic [32*ELEMS-1:0]    slot_data   [RET_CREDITS];
  logic [TAG_W-1:0]       slot_tag    [RET_CREDITS];
  logic [1:0]             slot_stream [RET_CREDITS];
  logic [RET_CREDITS-1:0] slot_live;
  logic [RET_CREDITS-1:0] live_next;
  logic [SLOT_W-1:0]      write_slot;
  logic [SLOT_W-1:0]      read_slot;
  logic [SLOT_W:0]        used;

  logic                   store;
  logic                   release_slot;
  logic                   arrival_dropped;
  logic [SLOT_W:0]        used_kept;
  logic [TAGS-1:0]        slot_select [RET_CREDITS];
  logic [TAGS-1:0]        drop_held;
  logic [RET_CREDITS-1:0] slot_dropped;

  assign store           = arrival_valid & ~arrival_drop;
  assign arrival_dropped = arrival_valid & arrival_drop;
  assign release_slot    = (used != '0) & (~head_valid | head_take);

  // The arrival decision comes late from the snoop compare, so it only
  // selects between counts prepared from the other terms.
  assign used_kept = used - (SLOT_W+1)'(release_slot);

  // Slot contents, written on every arrival
  always_ff @(posedge clk_core) begin
    if (arrival_valid) begin
      slot_data[write_slot]   <= port_data;
      slot_tag[write_slot]    <= arrival_tag;
      slot_stream[write_slot] <= arrival_stream;
    end
  end

  // Live flags
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      drop_held <= '0;
    end else begin
      drop_held <= snoop_drop;
    end
  end

  always_comb begin
    for (int i = 0; i < RET_CREDITS; i++) begin
      slot_select[i]              = '0;
      slot_select[i][slot_tag[i]] = 1'b1;
      slot_dropped[i]             = |(drop_held & slot_select[i]);
    end
  end

  always_comb begin
    for (int i = 0; i < RET_CREDITS; i++) begin
      live_next[i] = slot_live[i] & ~slot_dropped[i];
      if (release_slot & (read_slot == SLOT_W'(i))) begin
        live_next[i] = 1'b0;
      end
      if (store & (write_slot == SLOT_W'(i))) begin
        live_next[i] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      slot_live  <= '0;
      write_slot <= '0;
      read_slot  <= '0;
      used       <= '0;
    end else begin
      slot_live  <= live_next;
      write_slot <= write_slot + SLOT_W'(store);
      read_slot  <= read_slot + SLOT_W'(release_slot);
      used       <= store ? used_kept + 1'b1 : used_kept;
    end
  end

  // Head of the buffer
  assign head_valid  = slot_live[read_slot] & ~slot_dropped[read_slot];
  assign head_tag    = slot_tag[read_slot];
  assign head_stream = slot_stream[read_slot];

  // Each 64-bit group of the head data has its own one-hot copy of the read
  // slot, kept from merging, so that no register drives the select of all
  // 512 bits across the spine. Every copy steps with read_slot.
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic [RET_CREDITS-1:0] group_select;
    logic [GROUP_W-1:0]     group_data;

    (* keep *)
    always_ff @(posedge clk_core) begin
      if (!rst_n) begin
        group_select <= RET_CREDITS'(1);
      end else if (release_slot) begin
        group_select <= {group_select[RET_CREDITS-2:0], group_select[RET_CREDITS-1]};
      end
    end

    always_comb begin
      group_data = '0;
      for (int i = 0; i < RET_CREDITS; i++) begin
        group_data = group_data | ({GROUP_W{group_select[i]}} & slot_data[i][GROUP_W*g +: GROUP_W]);
      end
    end

    assign head_data[GROUP_W*g +: GROUP_W] = group_data;
  end

  // ----------------------------------------------------------------------
  // Credits
  // ----------------------------------------------------------------------

  // Owed credits start at RET_CREDITS and grow by one for each released slot
  // and each return dropped on arrival. One pulse leaves per cycle.
  logic [SLOT_W:0] owed;
  logic [SLOT_W:0] owed_kept;
  logic            credit_send;

  assign credit_send = owed != '0;
  assign owed_kept   = owed + (SLOT_W+1)'(release_slot) - (SLOT_W+1)'(credit_send);

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      owed       <= (SLOT_W+1)'(RET_CREDITS);
      ret_credit <= 1'b0;
    end else begin
      owed       <= arrival_dropped ? owed_kept + 1'b1 : owed_kept;
      ret_credit <= credit_send;
    end
  end

endmodule
