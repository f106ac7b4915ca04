// ----------------------------------------------------------------------
// sre_regs.sv    AHB-Lite register unit on the fabric clock
// ----------------------------------------------------------------------

module sre_regs
  import sre_pkg::*;
(
  input  logic                      clk_fabric,
  input  logic                      rst_fabric_n,

  // AHB-Lite slave
  input  logic                      ahb_hsel,
  input  logic [11:0]               ahb_haddr,
  input  logic [1:0]                ahb_htrans,
  input  logic                      ahb_hwrite,
  input  logic [2:0]                ahb_hsize,
  input  logic                      ahb_hready,
  input  logic [31:0]               ahb_hwdata,
  output logic                      ahb_hreadyout,
  output logic                      ahb_hresp,
  output logic [31:0]               ahb_hrdata,
  output logic                      ahb_irq,

  // Streams
  output logic [STREAMS-1:0]        start_request,
  input  logic [STREAMS-1:0]        start_acknowledge,
  output descriptor_t [STREAMS-1:0] descriptor,
  input  logic [STREAMS-1:0]        core_busy,
  input  logic [STREAMS-1:0]        busy_end_event,
  input  logic [STREAMS-1:0]        done_event,

  // MBIST
  output logic                      mbist_request,
  input  logic                      mbist_acknowledge,
  input  logic                      mbist_done_event,
  input  logic                      mbist_refused_event,
  input  logic [SRAMS-1:0]          mbist_result,
  output logic                      mbist_result_clear,

  // Core reset
  input  logic                      core_reset_seen
);

  // ----------------------------------------------------------------------
  // Register map
  // ----------------------------------------------------------------------

  // Word index of the common registers (haddr[8:2], haddr[8] = 0)
  localparam logic [5:0] REG_ID           = 6'd0;
  localparam logic [5:0] REG_CONFIG       = 6'd1;
  localparam logic [5:0] REG_STATUS       = 6'd2;
  localparam logic [5:0] REG_EVENT        = 6'd3;
  localparam logic [5:0] REG_IRQ_ENABLE   = 6'd4;
  localparam logic [5:0] REG_MBIST_CTRL   = 6'd5;
  localparam logic [5:0] REG_MBIST_RESULT = 6'd6;

  // Word index within a stream's block (haddr[5:2], haddr[8] = 1)
  localparam logic [3:0] REG_BASE_LO      = 4'd0;
  localparam logic [3:0] REG_BASE_HI      = 4'd1;
  localparam logic [3:0] REG_STRIDE0      = 4'd2;
  localparam logic [3:0] REG_STRIDE1      = 4'd3;
  localparam logic [3:0] REG_COUNT        = 4'd4;
  localparam logic [3:0] REG_OPERATION    = 4'd5;
  localparam logic [3:0] REG_RESULT_LO    = 4'd6;
  localparam logic [3:0] REG_RESULT_HI    = 4'd7;
  localparam logic [3:0] REG_ELEM_MASK    = 4'd8;
  localparam logic [3:0] REG_START        = 4'd9;
  localparam int         STREAM_REGISTERS = 10;
  localparam int         COMMON_REGISTERS = 7;

  localparam logic [31:0] ID_VALUE        = 32'h5352_4501;
  localparam logic [31:0] CONFIG_VALUE    = {8'(SRAMS), 8'(RET_CREDITS), 8'(TAGS), 4'(PARTS), 4'(LANES)};

  // ELEM_MASK resets to all ones, and the mask is the lowest descriptor field
  localparam int          DESCRIPTOR_W     = $bits(descriptor_t);
  localparam descriptor_t DESCRIPTOR_RESET = descriptor_t'(DESCRIPTOR_W'(16'hffff));

  // EVENT bits
  localparam int EVENTS        = 10;
  localparam int EVENT_MBIST   = 8;
  localparam int EVENT_REFUSED = 9;

  // ----------------------------------------------------------------------
  // Address phase
  // ----------------------------------------------------------------------

  // A word transfer to a mapped register
  function automatic logic legal_transfer(input logic [11:0] address, input logic [2:0] size);
    logic mapped;
    mapped = (address[11:9] == 3'd0) &
             (address[8] ? (address[5:2] < 4'(STREAM_REGISTERS)) : (address[7:2] <= REG_MBIST_RESULT));
    return (size == 3'd2) & (address[1:0] == 2'd0) & mapped;
  endfunction

  logic                                       transfer_taken;
  logic                                       transfer_legal;
  logic                                       read_taken;
  logic                                       write_active;
  logic [6:0]                                 transfer_address;
  logic [COMMON_REGISTERS-1:0]                read_common;
  logic [STREAMS-1:0][STREAM_REGISTERS-1:0]   read_stream;

  assign transfer_taken = ahb_hsel & ahb_hready & ahb_htrans[1];
  assign transfer_legal = legal_transfer(ahb_haddr, ahb_hsize);
  assign read_taken     = transfer_taken & transfer_legal & ~ahb_hwrite;

  always_ff @(posedge clk_fabric) begin
    if (!rst_fabric_n) begin
      write_active <= 1'b0;
    end else begin
      write_active <= transfer_taken & transfer_legal & ahb_hwrite;
    end
  end

  // A read is registered as one select per register, so that the data
  // phase mux needs neither a decode nor a buffer tree on its selects.
  always_ff @(posedge clk_fabric) begin
    if (!rst_fabric_n) begin
      read_common <= '0;
      read_stream <= '0;
    end else begin
      for (int r = 0; r < COMMON_REGISTERS; r++) begin
        read_common[r] <= read_taken & (ahb_haddr[8:2] == 7'(r));
      end
      for (int s = 0; s < STREAMS; s++) begin
        for (int r = 0; r < STREAM_REGISTERS; r++) begin
          read_stream[s][r] <= read_taken & (ahb_haddr[8:2] == {1'b1, 2'(s), 4'(r)});
        end
      end
    end
  end

  always_ff @(posedge clk_fabric) begin
    if (transfer_taken) begin
      transfer_address <= ahb_haddr[8:2];
    end
  end

  // Two-cycle ERROR response
  always_ff @(posedge clk_fabric) begin
    if (!rst_fabric_n) begin
      ahb_hreadyout <= 1'b1;
      ahb_hresp     <= 1'b0;
    end else if (!ahb_hreadyout) begin
      ahb_hreadyout <= 1'b1;
      ahb_hresp     <= 1'b1;
    end else if (transfer_taken && !transfer_legal) begin
      ahb_hreadyout <= 1'b0;
      ahb_hresp     <= 1'b1;
    end else begin
      ahb_hreadyout <= 1'b1;
      ahb_hresp     <= 1'b0;
    end
  end

  // ----------------------------------------------------------------------
  // Data phase write strobes
  // ----------------------------------------------------------------------

  logic write_event;
  logic write_irq_enable;
  logic write_mbist_ctrl;

  assign write_event      = write_active & (transfer_address == {1'b0, REG_EVENT});
  assign write_irq_enable = write_active & (transfer_address == {1'b0, REG_IRQ_ENABLE});
  assign write_mbist_ctrl = write_active & (transfer_address == {1'b0, REG_MBIST_CTRL});

  // ----------------------------------------------------------------------
  // Descriptors
  // ----------------------------------------------------------------------

  logic [STREAMS-1:0] start_pending;
  logic [STREAMS-1:0] start_write;

  for (genvar s = 0; s < STREAMS; s++) begin : g_stream
    logic [STREAM_REGISTERS-1:0] register_write;
    descriptor_t                 written;

    for (genvar r = 0; r < STREAM_REGISTERS; r++) begin : g_register
      assign register_write[r] = write_active & (transfer_address == {1'b1, 2'(s), 4'(r)});
    end

    assign start_write[s] = register_write[REG_START];

    // Writes to a pending stream are dropped so that the core copies a stable descriptor
    always_comb begin
      written = descriptor[s];
      if (!start_pending[s]) begin
        if (register_write[REG_BASE_LO]) begin
          written.base[31:0] = ahb_hwdata;
        end
        if (register_write[REG_BASE_HI]) begin
          written.base[39:32] = ahb_hwdata[7:0];
        end
        if (register_write[REG_STRIDE0]) begin
          written.stride0 = ahb_hwdata;
        end
        if (register_write[REG_STRIDE1]) begin
          written.stride1 = ahb_hwdata;
        end
        if (register_write[REG_COUNT]) begin
          written.count0 = ahb_hwdata[15:0];
          written.count1 = ahb_hwdata[31:16];
        end
        if (register_write[REG_OPERATION]) begin
          written.op          = ahb_hwdata[1:0];
          written.format      = ahb_hwdata[7:4];
          written.bucket_base = ahb_hwdata[14:8];
        end
        if (register_write[REG_RESULT_LO]) begin
          written.result[31:0] = ahb_hwdata;
        end
        if (register_write[REG_RESULT_HI]) begin
          written.result[39:32] = ahb_hwdata[7:0];
        end
        if (register_write[REG_ELEM_MASK]) begin
          written.mask = ahb_hwdata[15:0];
        end
      end
    end

    always_ff @(posedge clk_fabric) begin
      if (!rst_fabric_n) begin
        descriptor[s] <= DESCRIPTOR_RESET;
      end else begin
        descriptor[s] <= written;
      end
    end
  end

  // ----------------------------------------------------------------------
  // Start handshake and busy
  // ----------------------------------------------------------------------

  // A start stays pending from the START write to the acknowledge. The request
  // rises only while the acknowledge of the previous handshake is low.
  logic [STREAMS-1:0] start_accept;
  logic [STREAMS-1:0] start_handshake;
  logic [STREAMS-1:0] start_pending_next;
  logic [STREAMS-1:0] busy;
  logic [STREAMS-1:0] busy_next;

  assign start_accept = start_write & ~start_pending & {STREAMS{ahb_hwdata[0] & ~core_reset_seen}};

  assign start_handshake    = start_request & start_acknowledge;
  assign start_pending_next = ((start_pending & ~start_handshake) | start_accept) & ~{STREAMS{core_reset_seen}};

  // The fall of the core's busy level also ends busy, to cover a start that
  // the core cancelled while the busy state was loaded from that level.
  assign busy_next = (start_handshake | (busy & ~done_event & ~busy_end_event)) & ~{STREAMS{core_reset_seen}};

  always_ff @(posedge clk_fabric) begin
    if (!rst_fabric_n) begin
      start_pending <= '0;
      start_request <= '0;
    end else begin
      start_pending <= start_pending_next;
      start_request <= start_pending_next & ~start_acknowledge;
    end
  end

  // Busy is loaded from the core during a fabric reset, so that a running
  // stream still reads as busy afterwards.
  always_ff @(posedge clk_fabric) begin
    if (!rst_fabric_n) begin
      busy <= core_busy;
    end else begin
      busy <= busy_next;
    end
  end

  // ----------------------------------------------------------------------
  // MBIST request
  // ----------------------------------------------------------------------

  logic mbist_accept;
  logic mbist_handshake;
  logic mbist_pending;
  logic mbist_pending_next;
  logic mbist_active;
  logic mbist_active_next;
  logic mbist_busy;

  assign mbist_busy         = mbist_active | mbist_pending;
  assign mbist_accept       = write_mbist_ctrl & ahb_hwdata[0] & ~mbist_busy & ~core_reset_seen;
  assign mbist_handshake    = mbist_request & mbist_acknowledge;
  assign mbist_pending_next = ((mbist_pending & ~mbist_handshake) | mbist_accept) & ~core_reset_seen;
  assign mbist_active_next  = ((mbist_active & ~mbist_done_event & ~mbist_refused_event) | mbist_accept) &
                              ~core_reset_seen;
  assign mbist_result_clear = mbist_accept;

  always_ff @(posedge clk_fabric) begin
    if (!rst_fabric_n) begin
      mbist_pending <= 1'b0;
      mbist_request <= 1'b0;
      mbist_active  <= 1'b0;
    end else begin
      mbist_pending <= mbist_pending_next;
      mbist_request <= mbist_pending_next & ~mbist_acknowledge;
      mbist_active  <= mbist_active_next;
    end
  end

  // ----------------------------------------------------------------------
  // Events and interrupt
  // ----------------------------------------------------------------------

  logic [EVENTS-1:0] event_flags;
  logic [EVENTS-1:0] event_set;
  logic [EVENTS-1:0] event_clear;
  logic [EVENTS-1:0] event_next;
  logic [EVENTS-1:0] irq_enable;
  logic [EVENTS-1:0] irq_enable_next;

  // A core reset aborts every busy or pending stream and refuses the MBIST
  always_comb begin
    event_set                      = '0;
    event_set[STREAMS-1:0]         = done_event;
    event_set[2*STREAMS-1:STREAMS] = (busy | start_pending) & {STREAMS{core_reset_seen}};
    event_set[EVENT_MBIST]         = mbist_done_event;
    event_set[EVENT_REFUSED]       = mbist_refused_event | (mbist_busy & core_reset_seen);
  end

  assign event_clear     = write_event ? ahb_hwdata[EVENTS-1:0] : '0;
  assign event_next      = (event_flags & ~event_clear) | event_set;
  assign irq_enable_next = write_irq_enable ? ahb_hwdata[EVENTS-1:0] : irq_enable;

  always_ff @(posedge clk_fabric) begin
    if (!rst_fabric_n) begin
      event_flags <= '0;
      irq_enable  <= '0;
      ahb_irq     <= 1'b0;
    end else begin
      event_flags <= event_next;
      irq_enable  <= irq_enable_next;
      ahb_irq     <= |(event_flags & irq_enable);
    end
  end

  // ----------------------------------------------------------------------
  // Read data
  // ----------------------------------------------------------------------

  // The read mux is driven in the data phase by the registered selects. The
  // previous transfer's write lands at the edge that starts this data phase,
  // so a read right behind a write returns the written value without a bypass.
  // STATUS.core_reset is read from a copy one cycle late, because busy and
  // pending are cleared one edge after core_reset_seen rises.
  logic        core_reset_status;
  logic [31:0] common_value [COMMON_REGISTERS];
  logic [31:0] stream_value [STREAMS][STREAM_REGISTERS];

  always_ff @(posedge clk_fabric) begin
    core_reset_status <= core_reset_seen;
  end

  always_comb begin
    for (int r = 0; r < COMMON_REGISTERS; r++) begin
      case (6'(r))
        REG_ID:           common_value[r] = ID_VALUE;
        REG_CONFIG:       common_value[r] = CONFIG_VALUE;
        REG_STATUS:       common_value[r] = {22'd0, core_reset_status, mbist_busy, start_pending, busy};
        REG_EVENT:        common_value[r] = {22'd0, event_flags};
        REG_IRQ_ENABLE:   common_value[r] = {22'd0, irq_enable};
        REG_MBIST_RESULT: common_value[r] = {16'd0, mbist_result};
        default:          common_value[r] = '0;
      endcase
    end
  end

  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      for (int r = 0; r < STREAM_REGISTERS; r++) begin
        case (4'(r))
          REG_BASE_LO:   stream_value[s][r] = descriptor[s].base[31:0];
          REG_BASE_HI:   stream_value[s][r] = {24'd0, descriptor[s].base[39:32]};
          REG_STRIDE0:   stream_value[s][r] = descriptor[s].stride0;
          REG_STRIDE1:   stream_value[s][r] = descriptor[s].stride1;
          REG_COUNT:     stream_value[s][r] = {descriptor[s].count1, descriptor[s].count0};
          REG_OPERATION: stream_value[s][r] = {17'd0, descriptor[s].bucket_base, descriptor[s].format, 2'd0,
                                               descriptor[s].op};
          REG_RESULT_LO: stream_value[s][r] = descriptor[s].result[31:0];
          REG_RESULT_HI: stream_value[s][r] = {24'd0, descriptor[s].result[39:32]};
          REG_ELEM_MASK: stream_value[s][r] = {16'd0, descriptor[s].mask};
          default:       stream_value[s][r] = '0;
        endcase
      end
    end
  end

  // AND-OR of the selected register, 0 when no read is in its data phase
  always_comb begin
    ahb_hrdata = '0;
    for (int r = 0; r < COMMON_REGISTERS; r++) begin
      ahb_hrdata = ahb_hrdata | ({32{read_common[r]}} & common_value[r]);
    end
    for (int s = 0; s < STREAMS; s++) begin
      for (int r = 0; r < STREAM_REGISTERS; r++) begin
        ahb_hrdata = ahb_hrdata | ({32{read_stream[s][r]}} & stream_value[s][r]);
      end
    end
  end

endmodule
