// ----------------------------------------------------------------------
// sre_sram.sv    Accumulator register file with BIST collar
// ----------------------------------------------------------------------

module sre_sram
  import sre_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  input  logic                read_enable,
  input  logic [BUCKET_W-1:0] read_address,
  output logic [ACC_W-1:0]    read_data,
  input  logic                write_enable,
  input  logic [BUCKET_W-1:0] write_address,
  input  logic [ACC_W-1:0]    write_data,

  input  logic                bist_en,
  input  logic                bist_write,
  input  logic                bist_read,
  input  logic [BUCKET_W-1:0] bist_addr,
  input  logic                bist_invert,
  input  logic                bist_checker,
  input  logic                bist_clear,
  output logic                bist_fail,
  output logic                bist_busy
);

  // ----------------------------------------------------------------------
  // Collar command register
  // ----------------------------------------------------------------------

  logic                collar_en;
  logic                collar_write;
  logic                collar_read;
  logic                collar_clear;
  logic [BUCKET_W-1:0] collar_address;
  logic                collar_even_bit;
  logic                collar_odd_bit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      collar_en    <= 1'b0;
      collar_write <= 1'b0;
      collar_read  <= 1'b0;
      collar_clear <= 1'b0;
    end else begin
      collar_en    <= bist_en;
      collar_write <= bist_en & bist_write;
      collar_read  <= bist_en & bist_read;
      collar_clear <= bist_clear;
    end
  end

  // Background bits: solid, or 0x55.. at even and 0xAA.. at odd addresses
  always_ff @(posedge clk) begin
    collar_address  <= bist_addr;
    collar_even_bit <= bist_invert ^ (bist_checker & !bist_addr[0]);
    collar_odd_bit  <= bist_invert ^ (bist_checker & bist_addr[0]);
  end

  // ----------------------------------------------------------------------
  // Collar muxes and macro
  // ----------------------------------------------------------------------

  logic                macro_read_enable;
  logic [BUCKET_W-1:0] macro_read_address;
  logic [ACC_W-1:0]    macro_read_data;
  logic                macro_write_enable;
  logic [BUCKET_W-1:0] macro_write_address;
  logic [ACC_W-1:0]    macro_write_data;

  assign macro_read_enable   = collar_en ? collar_read    : read_enable;
  assign macro_read_address  = collar_en ? collar_address : read_address;
  assign macro_write_enable  = collar_en ? collar_write   : write_enable;
  assign macro_write_address = collar_en ? collar_address : write_address;
  assign macro_write_data    = collar_en ? {(ACC_W / 2){collar_odd_bit, collar_even_bit}} : write_data;

  fakeregfile_128x64 u_regfile (
    .rclk      (clk),
    .ren_in    (macro_read_enable),
    .raddr_in  (macro_read_address),
    .rdata_out (macro_read_data),
    .wclk      (clk),
    .wen_in    (macro_write_enable),
    .waddr_in  (macro_write_address),
    .wdata_in  (macro_write_data),
    .wmask_in  ({ACC_W{1'b1}})
  );

  // Read data register
  always_ff @(posedge clk) begin
    read_data <= macro_read_data;
  end

  // ----------------------------------------------------------------------
  // Read check
  // ----------------------------------------------------------------------

  logic check_access;
  logic check_compare;
  logic clear_access;
  logic clear_compare;
  logic expect_even_access;
  logic expect_odd_access;
  logic expect_even_bit;
  logic expect_odd_bit;
  logic mismatch;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_access  <= 1'b0;
      check_compare <= 1'b0;
      clear_access  <= 1'b0;
      clear_compare <= 1'b0;
    end else begin
      check_access  <= collar_read;
      check_compare <= check_access;
      clear_access  <= collar_clear;
      clear_compare <= clear_access;
    end
  end

  always_ff @(posedge clk) begin
    expect_even_access <= collar_even_bit;
    expect_odd_access  <= collar_odd_bit;
    expect_even_bit    <= expect_even_access;
    expect_odd_bit     <= expect_odd_access;
  end

  assign mismatch = |(read_data ^ {(ACC_W / 2){expect_odd_bit, expect_even_bit}});

  // The clear travels with the commands, so it acts on reads issued with it or later
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_fail <= 1'b0;
    end else begin
      bist_fail <= (bist_fail & !clear_compare) | (check_compare & mismatch);
    end
  end

  assign bist_busy = collar_en | collar_clear | check_access | check_compare | clear_access | clear_compare;

endmodule
