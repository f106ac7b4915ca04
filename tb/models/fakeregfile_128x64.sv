// ----------------------------------------------------------------------
// fakeregfile_128x64.sv    1R1W 128x64 register file model
// ----------------------------------------------------------------------

module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  import sre_sram_fault_pkg::*;

  logic [63:0] memory [0:127];
  logic [63:0] read_word;
  logic [63:0] write_word;
  logic        victim;
  int          instance_number;
  int          idle_edges;

  initial begin
    instance_number = instance_of($sformatf("%m"));
    idle_edges      = 0;
  end

  // Read port
  // A read of the word written on the same edge has no defined result, so
  // the model returns the old word inverted to make a missing bypass visible.
  always @(posedge rclk) begin
    if (ren_in) begin
      read_word = memory[raddr_in];
      if (fault_on && fault_kind == STUCK && fault_instance == instance_number && fault_address == raddr_in)
        read_word[fault_bit] = fault_value;

      // The cell reads as its neighbours once all four hold its complement
      if (fault_on && fault_kind == NEIGHBOURHOOD && instance_number >= 0 && fault_set[instance_number] &&
          fault_address == raddr_in) begin
        victim = memory[raddr_in][fault_bit];
        if (memory[raddr_in - 7'd1][fault_bit] !== victim &&
            memory[raddr_in + 7'd1][fault_bit] !== victim &&
            memory[raddr_in][fault_bit - 1] !== victim &&
            memory[raddr_in][fault_bit + 1] !== victim)
          read_word[fault_bit] = ~victim;
      end

      if (wen_in && waddr_in == raddr_in)
        read_word = ~read_word;
      rdata_out <= read_word;
    end
  end

  // Write port
  always @(posedge wclk) begin
    if (wen_in) begin
      write_word = (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
      memory[waddr_in] <= write_word;
      if (fault_on && fault_kind == COUPLING && fault_instance == instance_number && fault_address == waddr_in &&
          fault_address < 127 && !memory[waddr_in][fault_bit] && write_word[fault_bit])
        memory[waddr_in + 1][fault_bit + 1] <= 1'b1;
    end
  end

  // Clock activity
  // Both ports run on the lane's gated clock, so one count covers them.
  always @(posedge rclk) begin
    if (clock_check && instance_number >= 0) begin
      if (core_reset_low) begin
        count_reset_tick(instance_number);
        idle_edges = 0;
      end
      else if (ren_in || wen_in) begin
        idle_edges = 0;
      end
      else begin
        idle_edges = idle_edges + 1;
        if (idle_edges > IDLE_EDGES && first_clock_failure()) begin
          $display("BENCH FAIL register file %0d: clock still running after %0d edges without a read or write",
                   instance_number, idle_edges);
          $finish;
        end
      end
    end
  end

endmodule
