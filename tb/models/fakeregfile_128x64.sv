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

  logic [63:0] memory [0:127];
  logic [63:0] read_word;
  logic [63:0] write_word;
  int          instance_number;

  initial instance_number = sre_sram_fault_pkg::instance_of($sformatf("%m"));

  // Read port
  // A read of the word written on the same edge has no defined result, so
  // the model returns the old word inverted to make a missing bypass visible.
  always @(posedge rclk) begin
    if (ren_in) begin
      read_word = memory[raddr_in];
      if (sre_sram_fault_pkg::fault_on &&
          sre_sram_fault_pkg::fault_kind == sre_sram_fault_pkg::STUCK &&
          sre_sram_fault_pkg::fault_instance == instance_number &&
          sre_sram_fault_pkg::fault_address == raddr_in)
        read_word[sre_sram_fault_pkg::fault_bit] = sre_sram_fault_pkg::fault_value;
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
      if (sre_sram_fault_pkg::fault_on &&
          sre_sram_fault_pkg::fault_kind == sre_sram_fault_pkg::COUPLING &&
          sre_sram_fault_pkg::fault_instance == instance_number &&
          sre_sram_fault_pkg::fault_address == waddr_in &&
          sre_sram_fault_pkg::fault_address < 127 &&
          !memory[waddr_in][sre_sram_fault_pkg::fault_bit] && write_word[sre_sram_fault_pkg::fault_bit])
        memory[waddr_in + 1][sre_sram_fault_pkg::fault_bit + 1] <= 1'b1;
    end
  end

endmodule
