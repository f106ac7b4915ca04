// ----------------------------------------------------------------------
// sre_top.sv    Stream reduction engine top level
// ----------------------------------------------------------------------

module sre_top
  import sre_pkg::*;
(
  input  logic          clk_core,
  input  logic          clk_fabric,
  input  logic          rst_core_n,
  input  logic          rst_fabric_n,

  // Request
  output logic          req_valid,
  input  logic          req_ready,
  output logic [39:0]   req_addr,
  output logic [4:0]    req_tag,

  // Return
  input  logic          ret_valid,
  input  logic [4:0]    ret_tag,
  input  logic [511:0]  ret_data,
  output logic          ret_credit,

  // Snoop
  input  logic          snp_valid,
  input  logic [39:0]   snp_addr,
  output logic          snp_resp_valid,
  output logic          snp_resp_hit,

  // Result write
  output logic          res_valid,
  input  logic          res_ready,
  output logic [39:0]   res_addr,
  output logic [511:0]  res_data,

  // AHB-Lite slave
  input  logic          ahb_hsel,
  input  logic [11:0]   ahb_haddr,
  input  logic [1:0]    ahb_htrans,
  input  logic          ahb_hwrite,
  input  logic [2:0]    ahb_hsize,
  input  logic [2:0]    ahb_hburst,
  input  logic [3:0]    ahb_hprot,
  input  logic          ahb_hmastlock,
  input  logic          ahb_hready,
  input  logic [31:0]   ahb_hwdata,
  output logic          ahb_hreadyout,
  output logic          ahb_hresp,
  output logic [31:0]   ahb_hrdata,
  output logic          ahb_irq,

  // Test
  input  logic          scan_en,
  input  logic          test_mode,
  input  logic [15:0]   scan_in,
  output logic [15:0]   scan_out
);

  // ----------------------------------------------------------------------
  // Resets
  // ----------------------------------------------------------------------

  logic rst_core_sync_n;
  logic rst_fabric_sync_n;

  sre_reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_n_in  (rst_core_n),
    .rst_n_out (rst_core_sync_n)
  );

  sre_reset_sync u_fabric_reset (
    .clk       (clk_fabric),
    .rst_n_in  (rst_fabric_n),
    .rst_n_out (rst_fabric_sync_n)
  );

  // Scan chains are stitched after synthesis
  assign scan_out = '0;

  // ----------------------------------------------------------------------
  // Register unit and crossings
  // ----------------------------------------------------------------------

  logic [STREAMS-1:0]        start_request;
  logic [STREAMS-1:0]        start_acknowledge;
  descriptor_t [STREAMS-1:0] descriptor;
  logic [STREAMS-1:0]        core_busy;
  logic [STREAMS-1:0]        busy_end_event;
  logic [STREAMS-1:0]        done_event;
  logic                      mbist_request;
  logic                      mbist_acknowledge;
  logic                      mbist_done_event;
  logic                      mbist_refused_event;
  logic                      mbist_result_clear;
  logic [SRAMS-1:0]          mbist_result;
  logic                      core_reset_seen;

  logic [STREAMS-1:0]        start_request_sync;
  descriptor_t [STREAMS-1:0] descriptor_core;
  logic                      fabric_reset_sync;
  logic [STREAMS-1:0]        start_acknowledge_core;
  logic [STREAMS-1:0]        core_busy_core;
  logic [STREAMS-1:0]        done_toggle;
  logic                      mbist_request_sync;
  logic                      mbist_acknowledge_core;
  logic                      mbist_done_toggle;
  logic                      mbist_refused_toggle;
  logic [SRAMS-1:0]          mbist_fail_core;

  sre_regs u_regs (
    .clk_fabric          (clk_fabric),
    .rst_fabric_n        (rst_fabric_sync_n),
    .ahb_hsel            (ahb_hsel),
    .ahb_haddr           (ahb_haddr),
    .ahb_htrans          (ahb_htrans),
    .ahb_hwrite          (ahb_hwrite),
    .ahb_hsize           (ahb_hsize),
    .ahb_hready          (ahb_hready),
    .ahb_hwdata          (ahb_hwdata),
    .ahb_hreadyout       (ahb_hreadyout),
    .ahb_hresp           (ahb_hresp),
    .ahb_hrdata          (ahb_hrdata),
    .ahb_irq             (ahb_irq),
    .start_request       (start_request),
    .start_acknowledge   (start_acknowledge),
    .descriptor          (descriptor),
    .core_busy           (core_busy),
    .busy_end_event      (busy_end_event),
    .done_event          (done_event),
    .mbist_request       (mbist_request),
    .mbist_acknowledge   (mbist_acknowledge),
    .mbist_done_event    (mbist_done_event),
    .mbist_refused_event (mbist_refused_event),
    .mbist_result        (mbist_result),
    .mbist_result_clear  (mbist_result_clear),
    .core_reset_seen     (core_reset_seen)
  );

  sre_cdc u_cdc (
    .clk_core               (clk_core),
    .clk_fabric             (clk_fabric),
    .rst_fabric_n           (rst_fabric_sync_n),
    .core_reset_pin_n       (rst_core_n),
    .fabric_reset_pin_n     (rst_fabric_n),
    .start_request          (start_request),
    .start_acknowledge      (start_acknowledge),
    .descriptor             (descriptor),
    .core_busy              (core_busy),
    .busy_end_event         (busy_end_event),
    .done_event             (done_event),
    .mbist_request          (mbist_request),
    .mbist_acknowledge      (mbist_acknowledge),
    .mbist_done_event       (mbist_done_event),
    .mbist_refused_event    (mbist_refused_event),
    .mbist_result_clear     (mbist_result_clear),
    .mbist_result           (mbist_result),
    .core_reset_seen        (core_reset_seen),
    .start_request_sync     (start_request_sync),
    .descriptor_core        (descriptor_core),
    .fabric_reset_sync      (fabric_reset_sync),
    .start_acknowledge_core (start_acknowledge_core),
    .core_busy_core         (core_busy_core),
    .done_toggle            (done_toggle),
    .mbist_request_sync     (mbist_request_sync),
    .mbist_acknowledge_core (mbist_acknowledge_core),
    .mbist_done_toggle      (mbist_done_toggle),
    .mbist_refused_toggle   (mbist_refused_toggle),
    .mbist_fail_core        (mbist_fail_core)
  );

  // ----------------------------------------------------------------------
  // Address generator
  // ----------------------------------------------------------------------

  logic                        any_busy;
  logic                        mbist_busy;
  logic [STREAMS-1:0]          init_request;
  logic [STREAMS-1:0]          init_done;
  logic [STREAMS-1:0]          drain_request;
  logic [STREAMS-1:0]          drain_done;
  logic                        line_valid;
  logic [LINE_W-1:0]           line_address;
  logic [1:0]                  line_stream;
  logic                        line_ready;
  logic                        commit_valid;
  logic [TAG_W-1:0]            commit_tag;
  logic [1:0]                  commit_stream;
  logic [STREAMS*2-1:0]        stream_op;
  logic [STREAMS*4-1:0]        stream_format;
  logic [STREAMS*BUCKET_W-1:0] stream_base;
  logic [STREAMS*ELEMS-1:0]    stream_mask;
  logic [STREAMS*ADDR_W-1:0]   stream_result;

  sre_agen u_agen (
    .clk_core               (clk_core),
    .rst_n                  (rst_core_sync_n),
    .start_request_sync     (start_request_sync),
    .fabric_reset_sync      (fabric_reset_sync),
    .descriptor             (descriptor_core),
    .start_acknowledge_core (start_acknowledge_core),
    .busy                   (core_busy_core),
    .done_toggle            (done_toggle),
    .any_busy               (any_busy),
    .mbist_busy             (mbist_busy),
    .init_request           (init_request),
    .init_done              (init_done),
    .drain_request          (drain_request),
    .drain_done             (drain_done),
    .line_valid             (line_valid),
    .line_address           (line_address),
    .line_stream            (line_stream),
    .line_ready             (line_ready),
    .commit_valid           (commit_valid),
    .commit_stream          (commit_stream),
    .stream_op              (stream_op),
    .stream_format          (stream_format),
    .stream_base            (stream_base),
    .stream_mask            (stream_mask),
    .stream_result          (stream_result)
  );

  // ----------------------------------------------------------------------
  // Tracker and return buffer
  // ----------------------------------------------------------------------

  logic                  arrival_valid;
  logic [TAG_W-1:0]      arrival_tag;
  logic                  arrival_drop;
  logic [1:0]            arrival_stream;
  logic [TAGS-1:0]       snoop_drop;
  logic                  head_valid;
  logic [TAG_W-1:0]      head_tag;
  logic [1:0]            head_stream;
  logic [32*ELEMS-1:0]   head_data;
  logic                  head_take;

  sre_tracker u_tracker (
    .clk_core       (clk_core),
    .rst_n          (rst_core_sync_n),
    .line_valid     (line_valid),
    .line_address   (line_address),
    .line_stream    (line_stream),
    .line_ready     (line_ready),
    .req_valid      (req_valid),
    .req_addr       (req_addr),
    .req_tag        (req_tag),
    .req_ready      (req_ready),
    .snp_valid      (snp_valid),
    .snp_addr       (snp_addr[ADDR_W-1:6]),
    .snp_resp_valid (snp_resp_valid),
    .snp_resp_hit   (snp_resp_hit),
    .arrival_valid  (arrival_valid),
    .arrival_tag    (arrival_tag),
    .arrival_drop   (arrival_drop),
    .arrival_stream (arrival_stream),
    .snoop_drop     (snoop_drop),
    .commit_valid   (commit_valid),
    .commit_tag     (commit_tag)
  );

  sre_return u_return (
    .clk_core       (clk_core),
    .rst_n          (rst_core_sync_n),
    .ret_valid      (ret_valid),
    .ret_tag        (ret_tag),
    .ret_data       (ret_data),
    .ret_credit     (ret_credit),
    .arrival_valid  (arrival_valid),
    .arrival_tag    (arrival_tag),
    .arrival_drop   (arrival_drop),
    .arrival_stream (arrival_stream),
    .snoop_drop     (snoop_drop),
    .head_valid     (head_valid),
    .head_tag       (head_tag),
    .head_stream    (head_stream),
    .head_data      (head_data),
    .head_take      (head_take)
  );

  // ----------------------------------------------------------------------
  // Dispatch and drain
  // ----------------------------------------------------------------------

  logic                               command_valid;
  logic                               command_init;
  logic [BUCKET_W-1:0]                command_bucket;
  logic [1:0]                         command_op;
  logic [3:0]                         command_format;
  logic                               element_dispatched;

  // Partition ports, partition p at [p]
  logic [PARTS-1:0]                   elem_valid;
  logic [PARTS-1:0][1:0]              elem_op;
  logic [PARTS-1:0][3:0]              elem_format;
  logic [PARTS-1:0][BUCKET_W-1:0]     elem_base;
  logic [PARTS-1:0][LANES-1:0]        elem_mask;
  logic [PARTS-1:0][32*LANES-1:0]     elem_data;
  logic [PARTS-1:0]                   drn_valid;
  logic [PARTS-1:0]                   drn_init;
  logic [PARTS-1:0][BUCKET_W-1:0]     drn_bucket;
  logic [PARTS-1:0][1:0]              drn_op;
  logic [PARTS-1:0][3:0]              drn_format;
  logic [PARTS-1:0]                   drn_result_valid;
  logic [PARTS-1:0][ACC_W-1:0]        drn_result;
  logic [PARTS-1:0]                   drn_retired;
  logic [PARTS-1:0][LANES-1:0]        bist_fail;

  sre_dispatch u_dispatch (
    .clk_core           (clk_core),
    .rst_n              (rst_core_sync_n),
    .head_valid         (head_valid),
    .head_tag           (head_tag),
    .head_stream        (head_stream),
    .head_data          (head_data),
    .head_take          (head_take),
    .stream_op          (stream_op),
    .stream_format      (stream_format),
    .stream_base        (stream_base),
    .stream_mask        (stream_mask),
    .command_valid      (command_valid),
    .command_init       (command_init),
    .command_bucket     (command_bucket),
    .command_op         (command_op),
    .command_format     (command_format),
    .element_dispatched (element_dispatched),
    .commit_valid       (commit_valid),
    .commit_tag         (commit_tag),
    .commit_stream      (commit_stream),
    .elem_valid         (elem_valid),
    .elem_op            (elem_op),
    .elem_format        (elem_format),
    .elem_base          (elem_base),
    .elem_mask          (elem_mask),
    .elem_data          (elem_data),
    .drn_valid          (drn_valid),
    .drn_init           (drn_init),
    .drn_bucket         (drn_bucket),
    .drn_op             (drn_op),
    .drn_format         (drn_format)
  );

  sre_drain u_drain (
    .clk_core           (clk_core),
    .rst_n              (rst_core_sync_n),
    .init_request       (init_request),
    .init_done          (init_done),
    .drain_request      (drain_request),
    .drain_done         (drain_done),
    .stream_op          (stream_op),
    .stream_format      (stream_format),
    .stream_base        (stream_base),
    .stream_result      (stream_result),
    .command_valid      (command_valid),
    .command_init       (command_init),
    .command_bucket     (command_bucket),
    .command_op         (command_op),
    .command_format     (command_format),
    .element_dispatched (element_dispatched),
    .drn_result_valid   (drn_result_valid),
    .drn_result         (drn_result),
    .drn_retired        (drn_retired),
    .res_valid          (res_valid),
    .res_addr           (res_addr),
    .res_data           (res_data),
    .res_ready          (res_ready)
  );

  // ----------------------------------------------------------------------
  // MBIST controller
  // ----------------------------------------------------------------------

  logic                bist_en;
  logic                bist_write;
  logic                bist_read;
  logic [BUCKET_W-1:0] bist_addr;
  logic                bist_invert;
  logic                bist_checker;
  logic                bist_clear;

  sre_mbist u_mbist (
    .clk_core               (clk_core),
    .rst_n                  (rst_core_sync_n),
    .mbist_request_sync     (mbist_request_sync),
    .mbist_acknowledge_core (mbist_acknowledge_core),
    .mbist_done_toggle      (mbist_done_toggle),
    .mbist_refused_toggle   (mbist_refused_toggle),
    .mbist_fail_core        (mbist_fail_core),
    .any_busy               (any_busy),
    .mbist_busy             (mbist_busy),
    .bist_en                (bist_en),
    .bist_write             (bist_write),
    .bist_read              (bist_read),
    .bist_addr              (bist_addr),
    .bist_invert            (bist_invert),
    .bist_checker           (bist_checker),
    .bist_clear             (bist_clear),
    .bist_fail              (bist_fail)
  );

  // ----------------------------------------------------------------------
  // Bucket partitions
  // ----------------------------------------------------------------------

  // Each partition resynchronizes the raw core reset pin itself
  sre_bucket u_bucket0 (
    .clk_core         (clk_core),
    .rst_core_n       (rst_core_n),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[3:0]),
    .scan_out         (),
    .elem_valid       (elem_valid[0]),
    .elem_op          (elem_op[0]),
    .elem_format      (elem_format[0]),
    .elem_base        (elem_base[0]),
    .elem_mask        (elem_mask[0]),
    .elem_data        (elem_data[0]),
    .drn_valid        (drn_valid[0]),
    .drn_init         (drn_init[0]),
    .drn_bucket       (drn_bucket[0]),
    .drn_op           (drn_op[0]),
    .drn_format       (drn_format[0]),
    .drn_result_valid (drn_result_valid[0]),
    .drn_result       (drn_result[0]),
    .drn_retired      (drn_retired[0]),
    .bist_en          (bist_en),
    .bist_write       (bist_write),
    .bist_read        (bist_read),
    .bist_addr        (bist_addr),
    .bist_invert      (bist_invert),
    .bist_checker     (bist_checker),
    .bist_clear       (bist_clear),
    .bist_fail        (bist_fail[0])
  );

  sre_bucket u_bucket1 (
    .clk_core         (clk_core),
    .rst_core_n       (rst_core_n),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[7:4]),
    .scan_out         (),
    .elem_valid       (elem_valid[1]),
    .elem_op          (elem_op[1]),
    .elem_format      (elem_format[1]),
    .elem_base        (elem_base[1]),
    .elem_mask        (elem_mask[1]),
    .elem_data        (elem_data[1]),
    .drn_valid        (drn_valid[1]),
    .drn_init         (drn_init[1]),
    .drn_bucket       (drn_bucket[1]),
    .drn_op           (drn_op[1]),
    .drn_format       (drn_format[1]),
    .drn_result_valid (drn_result_valid[1]),
    .drn_result       (drn_result[1]),
    .drn_retired      (drn_retired[1]),
    .bist_en          (bist_en),
    .bist_write       (bist_write),
    .bist_read        (bist_read),
    .bist_addr        (bist_addr),
    .bist_invert      (bist_invert),
    .bist_checker     (bist_checker),
    .bist_clear       (bist_clear),
    .bist_fail        (bist_fail[1])
  );

  sre_bucket u_bucket2 (
    .clk_core         (clk_core),
    .rst_core_n       (rst_core_n),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[11:8]),
    .scan_out         (),
    .elem_valid       (elem_valid[2]),
    .elem_op          (elem_op[2]),
    .elem_format      (elem_format[2]),
    .elem_base        (elem_base[2]),
    .elem_mask        (elem_mask[2]),
    .elem_data        (elem_data[2]),
    .drn_valid        (drn_valid[2]),
    .drn_init         (drn_init[2]),
    .drn_bucket       (drn_bucket[2]),
    .drn_op           (drn_op[2]),
    .drn_format       (drn_format[2]),
    .drn_result_valid (drn_result_valid[2]),
    .drn_result       (drn_result[2]),
    .drn_retired      (drn_retired[2]),
    .bist_en          (bist_en),
    .bist_write       (bist_write),
    .bist_read        (bist_read),
    .bist_addr        (bist_addr),
    .bist_invert      (bist_invert),
    .bist_checker     (bist_checker),
    .bist_clear       (bist_clear),
    .bist_fail        (bist_fail[2])
  );

  sre_bucket u_bucket3 (
    .clk_core         (clk_core),
    .rst_core_n       (rst_core_n),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[15:12]),
    .scan_out         (),
    .elem_valid       (elem_valid[3]),
    .elem_op          (elem_op[3]),
    .elem_format      (elem_format[3]),
    .elem_base        (elem_base[3]),
    .elem_mask        (elem_mask[3]),
    .elem_data        (elem_data[3]),
    .drn_valid        (drn_valid[3]),
    .drn_init         (drn_init[3]),
    .drn_bucket       (drn_bucket[3]),
    .drn_op           (drn_op[3]),
    .drn_format       (drn_format[3]),
    .drn_result_valid (drn_result_valid[3]),
    .drn_result       (drn_result[3]),
    .drn_retired      (drn_retired[3]),
    .bist_en          (bist_en),
    .bist_write       (bist_write),
    .bist_read        (bist_read),
    .bist_addr        (bist_addr),
    .bist_invert      (bist_invert),
    .bist_checker     (bist_checker),
    .bist_clear       (bist_clear),
    .bist_fail        (bist_fail[3])
  );

endmodule
