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

  logic       transfer_taken;
  logic       write_active;
  logic [6:0] write_address;

  assign transfer_taken = ahb_hsel & ahb_hready & ahb_htrans[1];

  always_ff @(posedge clk_fabric) begin
    if (!rst_fabric_n) begin
      write_active <= 1'b0;
    end else begin
      write_active <= transfer_taken & legal_transfer(ahb_haddr, ahb_hsize) & ahb_hwrite;
    end
  end

  always_ff @(posedge clk_fabric) begin
    if (transfer_taken) begin
      write_address <= ahb_haddr[8:2];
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
    end else if (transfer_taken && !legal_transfer(ahb_haddr, ahb_hsize)) begin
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

  assign write_event      = write_active & (write_address == {1'b0, REG_EVENT});
  assign write_irq_enable = write_active & (write_address == {1'b0, REG_IRQ_ENABLE});
  assign write_mbist_ctrl = write_active & (write_address == {1'b0, REG_MBIST_CTRL});

  // ----------------------------------------------------------------------
  // Descriptors
  // ----------------------------------------------------------------------

  descriptor_t        descriptor_next [STREAMS];
  logic [STREAMS-1:0] start_pending;
  logic [STREAMS-1:0] start_write;

  for (genvar s = 0; s < STREAMS; s++) begin : g_stream
    logic [STREAM_REGISTERS-1:0] register_write;
    descriptor_t                 written;

    for (genvar r = 0; r < STREAM_REGISTERS; r++) begin : g_register
      assign register_write[r] = write_active & (write_address == {1'b1, 2'(s), 4'(r)});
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

    assign descriptor_next[s] = written;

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
  logic mbist_busy_next;

  assign mbist_busy         = mbist_active | mbist_pending;
  assign mbist_accept       = write_mbist_ctrl & ahb_hwdata[0] & ~mbist_busy & ~core_reset_seen;
  assign mbist_handshake    = mbist_request & mbist_acknowledge;
  assign mbist_pending_next = ((mbist_pending & ~mbist_handshake) | mbist_accept) & ~core_reset_seen;
  assign mbist_active_next  = ((mbist_active & ~mbist_done_event & ~mbist_refused_event) | mbist_accept) &
                              ~core_reset_seen;
  assign mbist_busy_next    = mbist_active_next | mbist_pending_next;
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

  // Read data is taken from the next state, so a read right behind a write
  // returns the written value.
  logic [31:0]  read_data;
  logic [31:0]  status_next;
  descriptor_t  read_descriptor;

  assign status_next     = {22'd0, core_reset_seen, mbist_busy_next, start_pending_next, busy_next};
  assign read_descriptor = descriptor_next[ahb_haddr[7:6]];

  always_comb begin
    read_data = '0;
    if (ahb_haddr[8]) begin
      case (ahb_haddr[5:2])
        REG_BASE_LO:   read_data = read_descriptor.base[31:0];
        REG_BASE_HI:   read_data = {24'd0, read_descriptor.base[39:32]};
        REG_STRIDE0:   read_data = read_descriptor.stride0;
        REG_STRIDE1:   read_data = read_descriptor.stride1;
        REG_COUNT:     read_data = {read_descriptor.count1, read_descriptor.count0};
        REG_OPERATION: read_data = {17'd0, read_descriptor.bucket_base, read_descriptor.format, 2'd0,
                                    read_descriptor.op};
        REG_RESULT_LO: read_data = read_descriptor.result[31:0];
        REG_RESULT_HI: read_data = {24'd0, read_descriptor.result[39:32]};
        REG_ELEM_MASK: read_data = {16'd0, read_descriptor.mask};
        default:       read_data = '0;
      endcase
    end else begin
      case (ahb_haddr[7:2])
        REG_ID:           read_data = ID_VALUE;
        REG_CONFIG:       read_data = CONFIG_VALUE;
        REG_STATUS:       read_data = status_next;
        REG_EVENT:        read_data = {22'd0, event_next};
        REG_IRQ_ENABLE:   read_data = {22'd0, irq_enable_next};
        REG_MBIST_RESULT: read_data = {16'd0, mbist_result & ~{SRAMS{mbist_result_clear}}};
        default:          read_data = '0;
      endcase
    end
  end

  always_ff @(posedge clk_fabric) begin
    if (!rst_fabric_n) begin
      ahb_hrdata <= '0;
    end else if (transfer_taken && legal_transfer(ahb_haddr, ahb_hsize) && !ahb_hwrite) begin
      ahb_hrdata <= read_data;
    end else begin
      ahb_hrdata <= '0;
    end
  end

endmodule
