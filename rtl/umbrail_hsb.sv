// Umbrail-HSB top level: reset synchronizers, register ring node, core register copies, four stream units, the write
// crossbar with a port register beside each east bank, context control, the readout controller and gather, and the
// eight banks.
module umbrail_hsb
  import hsb_pkg::*;
(
  input  logic                         core_clk,
  input  logic                         core_rst_n,
  input  logic                         ring_clk,
  input  logic                         ring_rst_n,
  input  logic                         scan_en,
  input  logic [SCAN_CHAINS-1:0]       scan_in,
  output logic [SCAN_CHAINS-1:0]       scan_out,
  input  logic                         llr0_valid,
  output logic                         llr0_ready,
  input  logic [127:0]                 llr0_data,
  input  logic                         llr0_first,
  input  logic [GEOM_W-1:0]            llr0_geom,
  input  logic                         llr1_valid,
  output logic                         llr1_ready,
  input  logic [127:0]                 llr1_data,
  input  logic                         llr1_first,
  input  logic [GEOM_W-1:0]            llr1_geom,
  input  logic                         llr2_valid,
  output logic                         llr2_ready,
  input  logic [127:0]                 llr2_data,
  input  logic                         llr2_first,
  input  logic [GEOM_W-1:0]            llr2_geom,
  input  logic                         llr3_valid,
  output logic                         llr3_ready,
  input  logic [127:0]                 llr3_data,
  input  logic                         llr3_first,
  input  logic [GEOM_W-1:0]            llr3_geom,
  input  logic                         desc_valid,
  output logic                         desc_ready,
  input  logic [63:0]                  desc_data,
  output logic                         mac_evt_valid,
  output logic [MAC_W-1:0]             mac_evt_data,
  input  logic                         rd_req_valid,
  output logic                         rd_req_ready,
  input  logic [KEY_W-1:0]             rd_req_data,
  output logic                         rd_rsp_valid,
  output logic                         rd_rsp_last,
  output logic                         rd_rsp_miss,
  output logic [BANKS*LANES*OUT_W-1:0] rd_rsp_data,
  input  logic                         ring_in_valid,
  output logic                         ring_in_ready,
  input  logic [RING_W-1:0]            ring_in_data,
  output logic                         ring_out_valid,
  input  logic                         ring_out_ready,
  output logic [RING_W-1:0]            ring_out_data
);

  // resets
  logic             rst_n;
  logic             ring_rst_sync_n;
  logic [BANKS-1:0] bank_rst_n;

  // register transfer
  logic                xfer_req;
  logic                xfer_ack;
  logic                core_reload;
  logic                core_up;
  logic [23:0]         xfer_slot_cycles;
  logic [7:0]          xfer_expire_slots;
  logic [7:0]          xfer_exp_table;
  logic [EXPAND_W-1:0] xfer_expand;
  logic [THRESH_W-1:0] xfer_thresh;

  // core copies
  logic                core_run;
  logic                core_run_top;
  logic                tables_pending;
  logic                flush_done;
  logic [23:0]         slot_cycles;
  logic [7:0]          expire_slots;
  logic [7:0]          exp_table;
  logic [BANKS-1:0][EXPAND_W-1:0] cfg_expand;
  logic [BANKS-1:0][THRESH_W-1:0] cfg_thresh;

  // descriptor queue heads
  logic [3:0]       head_valid;
  logic [3:0]       head_ordered;
  logic [3:0][50:0] head_desc;
  logic [3:0]       head_pop;

  // binding, shared by the streams
  logic [3:0]                  bind_req;
  logic [3:0][GEOM_W-1:0]      bind_geom;
  logic [3:0]                  bind_ack;
  logic [CTX_W-1:0]            bind_ctx;
  logic                        bind_new;
  logic [1:0]                  bind_rv;
  logic [1:0]                  bind_qm;
  logic [NCB_W-1:0]            bind_ncb;
  logic [8:0]                  bind_zc;
  logic                        bind_bg;
  logic [9:0]                  bind_f;
  logic [1:0]                  bind_exp;
  logic [3:0]                  bind_npages;
  logic [MAX_CHAIN*PAGE_W-1:0] bind_pages;
  logic [3:0]                  bind_cov_valid;
  logic [4*NCB_W-1:0]          bind_cov_start;
  logic [4*16-1:0]             bind_cov_len;

  // block coverage
  logic [3:0]             done_valid;
  logic [3:0][CTX_W-1:0]  done_ctx;
  logic [3:0][1:0]        done_rv;
  logic [3:0][NCB_W-1:0]  done_start;
  logic [3:0][15:0]       done_len;

  // stream words to the crossbar
  logic [3:0]                   req_valid;
  logic [4*3-1:0]               req_bank;
  logic [4*BANK_ADDR_W-1:0]     req_addr;
  logic [4*LANES-1:0]           req_mask;
  logic [4*LANES-1:0]           req_old;
  logic [4*LANES*LLR_W-1:0]     req_data;
  logic [4*CTX_W-1:0]           req_ctx;
  logic [4*2-1:0]               req_exp;
  logic [4*BANKS-1:0]           req_grant;
  logic [CONTEXTS-1:0]          ctx_idle_words;

  // bank writes
  logic [BANKS-1:0]             bank_wr_valid;
  logic [BANKS-1:0]             bank_wr_op;
  logic [BANKS*BANK_ADDR_W-1:0] bank_wr_addr;
  logic [BANKS*2-1:0]           bank_wr_exp;
  logic [BANKS*LANES-1:0]       bank_wr_mask;
  logic [BANKS*LANES-1:0]       bank_wr_old;
  logic [BANKS*LANES*LLR_W-1:0] bank_wr_data;
  logic [BANKS-1:0]             bank_wr_credit;

  // bank write ports, registered once more for the east column
  logic [BANKS-1:0]             port_valid;
  logic [BANKS-1:0]             port_op;
  logic [BANKS*BANK_ADDR_W-1:0] port_addr;
  logic [BANKS*2-1:0]           port_exp;
  logic [BANKS*LANES-1:0]       port_mask;
  logic [BANKS*LANES-1:0]       port_old;
  logic [BANKS*LANES*LLR_W-1:0] port_data;

  // page allocator
  logic [7:0]        pa_free_count;
  logic [PAGE_W-1:0] pa_alloc_page;
  logic              pa_alloc;
  logic              pa_alloc_first;
  logic [CTX_W-1:0]  pa_alloc_owner;
  logic              pa_release_valid;
  logic [CTX_W-1:0]  pa_release_owner;
  logic [3:0]        pa_release_count;
  logic [PAGE_W-1:0] pa_walk_page;
  logic [PAGE_W-1:0] pa_walk_next;
  logic [PAGE_W-1:0] link_rd_page;
  logic [PAGE_W-1:0] link_rd_next;

  // readout lookup
  logic               rd_accepted;
  logic [KEY_W-1:0]   rd_accepted_key;
  logic [2:0]         rd_slot_new;
  logic [2:0]         rd_slot_wait;
  logic [2:0][KEY_W-1:0] rd_slot_key;
  logic               rd_lookup_valid;
  logic [KEY_W-1:0]   rd_lookup_key;
  logic               rd_hit;
  logic [CTX_W-1:0]   rd_ctx;
  logic               rd_busy;
  logic [LAST_W-1:0]  rd_last;
  logic [NCB_W-1:0]   rd_ncb;
  logic [NCB_W-1:0]   rd_fs;
  logic [NCB_W-1:0]   rd_fe;
  logic [1:0]         rd_exp;
  logic [PAGE_W-1:0]  rd_head_page;
  logic [1:0]         rd_col_go;
  logic [1:0][PAGE_W-1:0] rd_col_head;
  logic [1:0][1:0]    rd_col_exp;
  logic [3:0]         rd_cov_valid;
  logic [4*NCB_W-1:0] rd_cov_start;
  logic [4*16-1:0]    rd_cov_len;
  logic               rd_pending_valid;
  logic [CTX_W-1:0]   rd_pending_ctx;
  logic               rd_active_valid;
  logic [CTX_W-1:0]   rd_active_ctx;
  logic               rd_idle;

  // bank reads and responses
  logic [BANKS-1:0]                  bank_rd_valid;
  logic [BANKS-1:0][BANK_ADDR_W-1:0] bank_rd_addr;
  logic [BANKS-1:0][1:0]             bank_rd_exp;
  logic [BANKS-1:0]             bank_rsp_valid;
  logic [BANKS*LANES*OUT_W-1:0] bank_rsp_data;
  logic                         beat_valid;
  logic                         beat_last;
  logic                         beat_miss;
  logic [2:0]                   beat_hash;
  logic [BANKS*LANES-1:0]       beat_mask;

  // scan chains are stitched after placement
  logic [BANKS-1:0] bank_scan_out;
  logic [3:0]       stream_scan_out;

  assign scan_out = {{(SCAN_CHAINS-BANKS-4){1'b0}}, stream_scan_out, bank_scan_out};

  hsb_reset_sync u_reset_sync (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .core_rst_sync_n (rst_n),
    .ring_rst_sync_n (ring_rst_sync_n),
    .bank_rst_n      (bank_rst_n)
  );

  hsb_ring_node u_ring_node (
    .ring_clk          (ring_clk),
    .rst_n             (ring_rst_sync_n),
    .ring_in_valid     (ring_in_valid),
    .ring_in_ready     (ring_in_ready),
    .ring_in_data      (ring_in_data),
    .ring_out_valid    (ring_out_valid),
    .ring_out_ready    (ring_out_ready),
    .ring_out_data     (ring_out_data),
    .xfer_req          (xfer_req),
    .xfer_ack          (xfer_ack),
    .core_reload       (core_reload),
    .core_pending      (tables_pending),
    .core_up           (core_up),
    .xfer_slot_cycles  (xfer_slot_cycles),
    .xfer_expire_slots (xfer_expire_slots),
    .xfer_exp_table    (xfer_exp_table),
    .xfer_expand       (xfer_expand),
    .xfer_thresh       (xfer_thresh)
  );

  hsb_core_regs u_core_regs (
    .core_clk          (core_clk),
    .rst_n             (rst_n),
    .ring_rst_n        (ring_rst_n),
    .xfer_req          (xfer_req),
    .xfer_slot_cycles  (xfer_slot_cycles),
    .xfer_expire_slots (xfer_expire_slots),
    .xfer_exp_table    (xfer_exp_table),
    .xfer_expand       (xfer_expand),
    .xfer_thresh       (xfer_thresh),
    .xfer_ack          (xfer_ack),
    .core_reload       (core_reload),
    .core_up           (core_up),
    .flush_done        (flush_done),
    .core_run          (core_run),
    .core_run_top      (core_run_top),
    .tables_pending    (tables_pending),
    .slot_cycles       (slot_cycles),
    .expire_slots      (expire_slots),
    .exp_table         (exp_table),
    .cfg_expand        (cfg_expand),
    .cfg_thresh        (cfg_thresh)
  );

  // write path
  hsb_stream u_stream0 (
    .clk            (core_clk),
    .scan_en        (scan_en),
    .scan_in        (scan_in[BANKS+0]),
    .scan_out       (stream_scan_out[0]),
    .rst_n          (rst_n),
    .core_run       (core_run),
    .llr_valid      (llr0_valid),
    .llr_ready      (llr0_ready),
    .llr_data       (llr0_data),
    .llr_first      (llr0_first),
    .llr_geom       (llr0_geom),
    .bind_req       (bind_req[0]),
    .bind_geom      (bind_geom[0]),
    .bind_ack       (bind_ack[0]),
    .bind_ctx       (bind_ctx),
    .bind_rv        (bind_rv),
    .bind_qm        (bind_qm),
    .bind_ncb       (bind_ncb),
    .bind_zc        (bind_zc),
    .bind_bg        (bind_bg),
    .bind_f         (bind_f),
    .bind_exp       (bind_exp),
    .bind_pages     (bind_pages),
    .bind_cov_valid (bind_cov_valid),
    .bind_cov_start (bind_cov_start),
    .bind_cov_len   (bind_cov_len),
    .done_valid     (done_valid[0]),
    .done_ctx       (done_ctx[0]),
    .done_rv        (done_rv[0]),
    .done_start     (done_start[0]),
    .done_len       (done_len[0]),
    .req_valid      (req_valid[0]),
    .req_bank       (req_bank[0*3 +: 3]),
    .req_addr       (req_addr[0*BANK_ADDR_W +: BANK_ADDR_W]),
    .req_mask       (req_mask[0*LANES +: LANES]),
    .req_old        (req_old[0*LANES +: LANES]),
    .req_data       (req_data[0*LANES*LLR_W +: LANES*LLR_W]),
    .req_ctx        (req_ctx[0*CTX_W +: CTX_W]),
    .req_exp        (req_exp[0*2 +: 2]),
    .req_grant      (req_grant[0*BANKS +: BANKS])
  );
  hsb_stream u_stream1 (
    .clk            (core_clk),
    .scan_en        (scan_en),
    .scan_in        (scan_in[BANKS+1]),
    .scan_out       (stream_scan_out[1]),
    .rst_n          (rst_n),
    .core_run       (core_run),
    .llr_valid      (llr1_valid),
    .llr_ready      (llr1_ready),
    .llr_data       (llr1_data),
    .llr_first      (llr1_first),
    .llr_geom       (llr1_geom),
    .bind_req       (bind_req[1]),
    .bind_geom      (bind_geom[1]),
    .bind_ack       (bind_ack[1]),
    .bind_ctx       (bind_ctx),
    .bind_rv        (bind_rv),
    .bind_qm        (bind_qm),
    .bind_ncb       (bind_ncb),
    .bind_zc        (bind_zc),
    .bind_bg        (bind_bg),
    .bind_f         (bind_f),
    .bind_exp       (bind_exp),
    .bind_pages     (bind_pages),
    .bind_cov_valid (bind_cov_valid),
    .bind_cov_start (bind_cov_start),
    .bind_cov_len   (bind_cov_len),
    .done_valid     (done_valid[1]),
    .done_ctx       (done_ctx[1]),
    .done_rv        (done_rv[1]),
    .done_start     (done_start[1]),
    .done_len       (done_len[1]),
    .req_valid      (req_valid[1]),
    .req_bank       (req_bank[1*3 +: 3]),
    .req_addr       (req_addr[1*BANK_ADDR_W +: BANK_ADDR_W]),
    .req_mask       (req_mask[1*LANES +: LANES]),
    .req_old        (req_old[1*LANES +: LANES]),
    .req_data       (req_data[1*LANES*LLR_W +: LANES*LLR_W]),
    .req_ctx        (req_ctx[1*CTX_W +: CTX_W]),
    .req_exp        (req_exp[1*2 +: 2]),
    .req_grant      (req_grant[1*BANKS +: BANKS])
  );
  hsb_stream u_stream2 (
    .clk            (core_clk),
    .scan_en        (scan_en),
    .scan_in        (scan_in[BANKS+2]),
    .scan_out       (stream_scan_out[2]),
    .rst_n          (rst_n),
    .core_run       (core_run),
    .llr_valid      (llr2_valid),
    .llr_ready      (llr2_ready),
    .llr_data       (llr2_data),
    .llr_first      (llr2_first),
    .llr_geom       (llr2_geom),
    .bind_req       (bind_req[2]),
    .bind_geom      (bind_geom[2]),
    .bind_ack       (bind_ack[2]),
    .bind_ctx       (bind_ctx),
    .bind_rv        (bind_rv),
    .bind_qm        (bind_qm),
    .bind_ncb       (bind_ncb),
    .bind_zc        (bind_zc),
    .bind_bg        (bind_bg),
    .bind_f         (bind_f),
    .bind_exp       (bind_exp),
    .bind_pages     (bind_pages),
    .bind_cov_valid (bind_cov_valid),
    .bind_cov_start (bind_cov_start),
    .bind_cov_len   (bind_cov_len),
    .done_valid     (done_valid[2]),
    .done_ctx       (done_ctx[2]),
    .done_rv        (done_rv[2]),
    .done_start     (done_start[2]),
    .done_len       (done_len[2]),
    .req_valid      (req_valid[2]),
    .req_bank       (req_bank[2*3 +: 3]),
    .req_addr       (req_addr[2*BANK_ADDR_W +: BANK_ADDR_W]),
    .req_mask       (req_mask[2*LANES +: LANES]),
    .req_old        (req_old[2*LANES +: LANES]),
    .req_data       (req_data[2*LANES*LLR_W +: LANES*LLR_W]),
    .req_ctx        (req_ctx[2*CTX_W +: CTX_W]),
    .req_exp        (req_exp[2*2 +: 2]),
    .req_grant      (req_grant[2*BANKS +: BANKS])
  );
  hsb_stream u_stream3 (
    .clk            (core_clk),
    .scan_en        (scan_en),
    .scan_in        (scan_in[BANKS+3]),
    .scan_out       (stream_scan_out[3]),
    .rst_n          (rst_n),
    .core_run       (core_run),
    .llr_valid      (llr3_valid),
    .llr_ready      (llr3_ready),
    .llr_data       (llr3_data),
    .llr_first      (llr3_first),
    .llr_geom       (llr3_geom),
    .bind_req       (bind_req[3]),
    .bind_geom      (bind_geom[3]),
    .bind_ack       (bind_ack[3]),
    .bind_ctx       (bind_ctx),
    .bind_rv        (bind_rv),
    .bind_qm        (bind_qm),
    .bind_ncb       (bind_ncb),
    .bind_zc        (bind_zc),
    .bind_bg        (bind_bg),
    .bind_f         (bind_f),
    .bind_exp       (bind_exp),
    .bind_pages     (bind_pages),
    .bind_cov_valid (bind_cov_valid),
    .bind_cov_start (bind_cov_start),
    .bind_cov_len   (bind_cov_len),
    .done_valid     (done_valid[3]),
    .done_ctx       (done_ctx[3]),
    .done_rv        (done_rv[3]),
    .done_start     (done_start[3]),
    .done_len       (done_len[3]),
    .req_valid      (req_valid[3]),
    .req_bank       (req_bank[3*3 +: 3]),
    .req_addr       (req_addr[3*BANK_ADDR_W +: BANK_ADDR_W]),
    .req_mask       (req_mask[3*LANES +: LANES]),
    .req_old        (req_old[3*LANES +: LANES]),
    .req_data       (req_data[3*LANES*LLR_W +: LANES*LLR_W]),
    .req_ctx        (req_ctx[3*CTX_W +: CTX_W]),
    .req_exp        (req_exp[3*2 +: 2]),
    .req_grant      (req_grant[3*BANKS +: BANKS])
  );

  hsb_xbar u_xbar (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .req_valid      (req_valid),
    .req_bank       (req_bank),
    .req_addr       (req_addr),
    .req_mask       (req_mask),
    .req_old        (req_old),
    .req_data       (req_data),
    .req_ctx        (req_ctx),
    .req_exp        (req_exp),
    .req_grant      (req_grant),
    .bank_wr_valid  (bank_wr_valid),
    .bank_wr_op     (bank_wr_op),
    .bank_wr_addr   (bank_wr_addr),
    .bank_wr_exp    (bank_wr_exp),
    .bank_wr_mask   (bank_wr_mask),
    .bank_wr_old    (bank_wr_old),
    .bank_wr_data   (bank_wr_data),
    .bank_wr_credit (bank_wr_credit),
    .ctx_idle_words (ctx_idle_words)
  );

  // context control
  hsb_desc_queue u_desc_queue (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .core_run       (core_run_top),
    .tables_pending (tables_pending),
    .desc_valid     (desc_valid),
    .desc_ready     (desc_ready),
    .desc_data      (desc_data),
    .head_valid     (head_valid),
    .head_ordered   (head_ordered),
    .head_desc      (head_desc),
    .head_pop       (head_pop)
  );

  hsb_ctx_table u_ctx_table (
    .clk              (core_clk),
    .rst_n            (rst_n),
    .tables_pending   (tables_pending),
    .flush_done       (flush_done),
    .exp_table        (exp_table),
    .slot_cycles      (slot_cycles),
    .expire_slots     (expire_slots),
    .head_valid       (head_valid),
    .head_ordered     (head_ordered),
    .head_desc        (head_desc),
    .head_pop         (head_pop),
    .bind_req         (bind_req),
    .bind_geom        (bind_geom),
    .bind_ack         (bind_ack),
    .bind_ctx         (bind_ctx),
    .bind_new         (bind_new),
    .bind_rv          (bind_rv),
    .bind_qm          (bind_qm),
    .bind_ncb         (bind_ncb),
    .bind_zc          (bind_zc),
    .bind_bg          (bind_bg),
    .bind_f           (bind_f),
    .bind_exp         (bind_exp),
    .bind_npages      (bind_npages),
    .bind_pages       (bind_pages),
    .bind_cov_valid   (bind_cov_valid),
    .bind_cov_start   (bind_cov_start),
    .bind_cov_len     (bind_cov_len),
    .done_valid       (done_valid),
    .done_ctx         (done_ctx),
    .done_rv          (done_rv),
    .done_start       (done_start),
    .done_len         (done_len),
    .ctx_idle_words   (ctx_idle_words),
    .rd_accepted      (rd_accepted),
    .rd_accepted_key  (rd_accepted_key),
    .rd_slot_new      (rd_slot_new),
    .rd_slot_wait     (rd_slot_wait),
    .rd_slot_key      (rd_slot_key),
    .rd_lookup_valid  (rd_lookup_valid),
    .rd_lookup_key    (rd_lookup_key),
    .rd_hit           (rd_hit),
    .rd_ctx           (rd_ctx),
    .rd_busy          (rd_busy),
    .rd_last          (rd_last),
    .rd_ncb           (rd_ncb),
    .rd_fs            (rd_fs),
    .rd_fe            (rd_fe),
    .rd_exp           (rd_exp),
    .rd_head_page     (rd_head_page),
    .rd_col_go        (rd_col_go),
    .rd_col_head      (rd_col_head),
    .rd_col_exp       (rd_col_exp),
    .rd_cov_valid     (rd_cov_valid),
    .rd_cov_start     (rd_cov_start),
    .rd_cov_len       (rd_cov_len),
    .rd_pending_valid (rd_pending_valid),
    .rd_pending_ctx   (rd_pending_ctx),
    .rd_active_valid  (rd_active_valid),
    .rd_active_ctx    (rd_active_ctx),
    .rd_idle          (rd_idle),
    .pa_free_count    (pa_free_count),
    .pa_alloc_page    (pa_alloc_page),
    .pa_alloc         (pa_alloc),
    .pa_alloc_first   (pa_alloc_first),
    .pa_alloc_owner   (pa_alloc_owner),
    .pa_release_valid (pa_release_valid),
    .pa_release_owner (pa_release_owner),
    .pa_release_count (pa_release_count),
    .pa_walk_page     (pa_walk_page),
    .pa_walk_next     (pa_walk_next),
    .mac_evt_valid    (mac_evt_valid),
    .mac_evt_data     (mac_evt_data)
  );

  hsb_page_alloc u_page_alloc (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .free_count    (pa_free_count),
    .alloc_page    (pa_alloc_page),
    .alloc         (pa_alloc),
    .alloc_first   (pa_alloc_first),
    .alloc_owner   (pa_alloc_owner),
    .release_valid (pa_release_valid),
    .release_owner (pa_release_owner),
    .release_count (pa_release_count),
    .walk_page     (pa_walk_page),
    .walk_next     (pa_walk_next),
    .link_rd_page  (link_rd_page),
    .link_rd_next  (link_rd_next)
  );

  // readout path
  hsb_rd_ctrl u_rd_ctrl (
    .clk              (core_clk),
    .rst_n            (rst_n),
    .core_run         (core_run_top),
    .tables_pending   (tables_pending),
    .rd_req_valid     (rd_req_valid),
    .rd_req_ready     (rd_req_ready),
    .rd_req_data      (rd_req_data),
    .rd_accepted      (rd_accepted),
    .rd_accepted_key  (rd_accepted_key),
    .rd_slot_new      (rd_slot_new),
    .rd_slot_wait     (rd_slot_wait),
    .rd_slot_key      (rd_slot_key),
    .rd_lookup_valid  (rd_lookup_valid),
    .rd_lookup_key    (rd_lookup_key),
    .rd_hit           (rd_hit),
    .rd_ctx           (rd_ctx),
    .rd_busy          (rd_busy),
    .rd_last          (rd_last),
    .rd_ncb           (rd_ncb),
    .rd_fs            (rd_fs),
    .rd_fe            (rd_fe),
    .rd_exp           (rd_exp),
    .rd_head_page     (rd_head_page),
    .rd_col_go        (rd_col_go),
    .rd_col_head      (rd_col_head),
    .rd_col_exp       (rd_col_exp),
    .rd_cov_valid     (rd_cov_valid),
    .rd_cov_start     (rd_cov_start),
    .rd_cov_len       (rd_cov_len),
    .rd_pending_valid (rd_pending_valid),
    .rd_pending_ctx   (rd_pending_ctx),
    .rd_active_valid  (rd_active_valid),
    .rd_active_ctx    (rd_active_ctx),
    .rd_idle          (rd_idle),
    .link_rd_page     (link_rd_page),
    .link_rd_next     (link_rd_next),
    .bank_rd_valid    (bank_rd_valid),
    .bank_rd_addr     (bank_rd_addr),
    .bank_rd_exp      (bank_rd_exp),
    .beat_valid       (beat_valid),
    .beat_last        (beat_last),
    .beat_miss        (beat_miss),
    .beat_hash        (beat_hash),
    .beat_mask        (beat_mask)
  );

  hsb_gather u_gather (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .beat_valid    (beat_valid),
    .beat_last     (beat_last),
    .beat_miss     (beat_miss),
    .beat_hash     (beat_hash),
    .beat_mask     (beat_mask),
    .bank_rsp_data (bank_rsp_data),
    .rd_rsp_valid  (rd_rsp_valid),
    .rd_rsp_last   (rd_rsp_last),
    .rd_rsp_miss   (rd_rsp_miss),
    .rd_rsp_data   (rd_rsp_data)
  );

  // bank write ports
  // The west column's write pins face the crossbar. The east column's lie across the west banks and the spine, so
  // each takes its words through a register of its own beside its pins. That adds a cycle to the credit loop of an
  // east bank, which then takes at most 8 words in 9 cycles.
  for (genvar k = 0; k < BANKS / 2; k++) begin : g_west_port
    assign port_valid[k] = bank_wr_valid[k];
    assign port_op[k] = bank_wr_op[k];
    assign port_addr[k*BANK_ADDR_W +: BANK_ADDR_W] = bank_wr_addr[k*BANK_ADDR_W +: BANK_ADDR_W];
    assign port_exp[k*2 +: 2] = bank_wr_exp[k*2 +: 2];
    assign port_mask[k*LANES +: LANES] = bank_wr_mask[k*LANES +: LANES];
    assign port_old[k*LANES +: LANES] = bank_wr_old[k*LANES +: LANES];
    assign port_data[k*LANES*LLR_W +: LANES*LLR_W] = bank_wr_data[k*LANES*LLR_W +: LANES*LLR_W];
  end

  for (genvar k = BANKS / 2; k < BANKS; k++) begin : g_east_port
    hsb_bank_port u_port (
      .clk       (core_clk),
      .rst_n     (bank_rst_n[k]),
      .in_valid  (bank_wr_valid[k]),
      .in_op     (bank_wr_op[k]),
      .in_addr   (bank_wr_addr[k*BANK_ADDR_W +: BANK_ADDR_W]),
      .in_exp    (bank_wr_exp[k*2 +: 2]),
      .in_mask   (bank_wr_mask[k*LANES +: LANES]),
      .in_old    (bank_wr_old[k*LANES +: LANES]),
      .in_data   (bank_wr_data[k*LANES*LLR_W +: LANES*LLR_W]),
      .out_valid (port_valid[k]),
      .out_op    (port_op[k]),
      .out_addr  (port_addr[k*BANK_ADDR_W +: BANK_ADDR_W]),
      .out_exp   (port_exp[k*2 +: 2]),
      .out_mask  (port_mask[k*LANES +: LANES]),
      .out_old   (port_old[k*LANES +: LANES]),
      .out_data  (port_data[k*LANES*LLR_W +: LANES*LLR_W])
    );
  end

  // banks; lanes without data are zeroed in the gather, so every bank reads with a full mask
  hsb_bank u_bank0 (
    .core_clk   (core_clk),
    .rst_n      (bank_rst_n[0]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[0]),
    .scan_out   (bank_scan_out[0]),
    .cfg_expand (cfg_expand[0]),
    .cfg_thresh (cfg_thresh[0]),
    .wr_valid   (port_valid[0]),
    .wr_op      (port_op[0]),
    .wr_addr    (port_addr[0*BANK_ADDR_W +: BANK_ADDR_W]),
    .wr_exp     (port_exp[0*2 +: 2]),
    .wr_mask    (port_mask[0*LANES +: LANES]),
    .wr_old     (port_old[0*LANES +: LANES]),
    .wr_data    (port_data[0*LANES*LLR_W +: LANES*LLR_W]),
    .wr_credit  (bank_wr_credit[0]),
    .rd_valid   (bank_rd_valid[0]),
    .rd_addr    (bank_rd_addr[0]),
    .rd_exp     (bank_rd_exp[0]),
    .rd_mask    ({LANES{1'b1}}),
    .rsp_valid  (bank_rsp_valid[0]),
    .rsp_data   (bank_rsp_data[0*LANES*OUT_W +: LANES*OUT_W])
  );
  hsb_bank u_bank1 (
    .core_clk   (core_clk),
    .rst_n      (bank_rst_n[1]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[1]),
    .scan_out   (bank_scan_out[1]),
    .cfg_expand (cfg_expand[1]),
    .cfg_thresh (cfg_thresh[1]),
    .wr_valid   (port_valid[1]),
    .wr_op      (port_op[1]),
    .wr_addr    (port_addr[1*BANK_ADDR_W +: BANK_ADDR_W]),
    .wr_exp     (port_exp[1*2 +: 2]),
    .wr_mask    (port_mask[1*LANES +: LANES]),
    .wr_old     (port_old[1*LANES +: LANES]),
    .wr_data    (port_data[1*LANES*LLR_W +: LANES*LLR_W]),
    .wr_credit  (bank_wr_credit[1]),
    .rd_valid   (bank_rd_valid[1]),
    .rd_addr    (bank_rd_addr[1]),
    .rd_exp     (bank_rd_exp[1]),
    .rd_mask    ({LANES{1'b1}}),
    .rsp_valid  (bank_rsp_valid[1]),
    .rsp_data   (bank_rsp_data[1*LANES*OUT_W +: LANES*OUT_W])
  );
  hsb_bank u_bank2 (
    .core_clk   (core_clk),
    .rst_n      (bank_rst_n[2]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[2]),
    .scan_out   (bank_scan_out[2]),
    .cfg_expand (cfg_expand[2]),
    .cfg_thresh (cfg_thresh[2]),
    .wr_valid   (port_valid[2]),
    .wr_op      (port_op[2]),
    .wr_addr    (port_addr[2*BANK_ADDR_W +: BANK_ADDR_W]),
    .wr_exp     (port_exp[2*2 +: 2]),
    .wr_mask    (port_mask[2*LANES +: LANES]),
    .wr_old     (port_old[2*LANES +: LANES]),
    .wr_data    (port_data[2*LANES*LLR_W +: LANES*LLR_W]),
    .wr_credit  (bank_wr_credit[2]),
    .rd_valid   (bank_rd_valid[2]),
    .rd_addr    (bank_rd_addr[2]),
    .rd_exp     (bank_rd_exp[2]),
    .rd_mask    ({LANES{1'b1}}),
    .rsp_valid  (bank_rsp_valid[2]),
    .rsp_data   (bank_rsp_data[2*LANES*OUT_W +: LANES*OUT_W])
  );
  hsb_bank u_bank3 (
    .core_clk   (core_clk),
    .rst_n      (bank_rst_n[3]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[3]),
    .scan_out   (bank_scan_out[3]),
    .cfg_expand (cfg_expand[3]),
    .cfg_thresh (cfg_thresh[3]),
    .wr_valid   (port_valid[3]),
    .wr_op      (port_op[3]),
    .wr_addr    (port_addr[3*BANK_ADDR_W +: BANK_ADDR_W]),
    .wr_exp     (port_exp[3*2 +: 2]),
    .wr_mask    (port_mask[3*LANES +: LANES]),
    .wr_old     (port_old[3*LANES +: LANES]),
    .wr_data    (port_data[3*LANES*LLR_W +: LANES*LLR_W]),
    .wr_credit  (bank_wr_credit[3]),
    .rd_valid   (bank_rd_valid[3]),
    .rd_addr    (bank_rd_addr[3]),
    .rd_exp     (bank_rd_exp[3]),
    .rd_mask    ({LANES{1'b1}}),
    .rsp_valid  (bank_rsp_valid[3]),
    .rsp_data   (bank_rsp_data[3*LANES*OUT_W +: LANES*OUT_W])
  );
  hsb_bank u_bank4 (
    .core_clk   (core_clk),
    .rst_n      (bank_rst_n[4]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[4]),
    .scan_out   (bank_scan_out[4]),
    .cfg_expand (cfg_expand[4]),
    .cfg_thresh (cfg_thresh[4]),
    .wr_valid   (port_valid[4]),
    .wr_op      (port_op[4]),
    .wr_addr    (port_addr[4*BANK_ADDR_W +: BANK_ADDR_W]),
    .wr_exp     (port_exp[4*2 +: 2]),
    .wr_mask    (port_mask[4*LANES +: LANES]),
    .wr_old     (port_old[4*LANES +: LANES]),
    .wr_data    (port_data[4*LANES*LLR_W +: LANES*LLR_W]),
    .wr_credit  (bank_wr_credit[4]),
    .rd_valid   (bank_rd_valid[4]),
    .rd_addr    (bank_rd_addr[4]),
    .rd_exp     (bank_rd_exp[4]),
    .rd_mask    ({LANES{1'b1}}),
    .rsp_valid  (bank_rsp_valid[4]),
    .rsp_data   (bank_rsp_data[4*LANES*OUT_W +: LANES*OUT_W])
  );
  hsb_bank u_bank5 (
    .core_clk   (core_clk),
    .rst_n      (bank_rst_n[5]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[5]),
    .scan_out   (bank_scan_out[5]),
    .cfg_expand (cfg_expand[5]),
    .cfg_thresh (cfg_thresh[5]),
    .wr_valid   (port_valid[5]),
    .wr_op      (port_op[5]),
    .wr_addr    (port_addr[5*BANK_ADDR_W +: BANK_ADDR_W]),
    .wr_exp     (port_exp[5*2 +: 2]),
    .wr_mask    (port_mask[5*LANES +: LANES]),
    .wr_old     (port_old[5*LANES +: LANES]),
    .wr_data    (port_data[5*LANES*LLR_W +: LANES*LLR_W]),
    .wr_credit  (bank_wr_credit[5]),
    .rd_valid   (bank_rd_valid[5]),
    .rd_addr    (bank_rd_addr[5]),
    .rd_exp     (bank_rd_exp[5]),
    .rd_mask    ({LANES{1'b1}}),
    .rsp_valid  (bank_rsp_valid[5]),
    .rsp_data   (bank_rsp_data[5*LANES*OUT_W +: LANES*OUT_W])
  );
  hsb_bank u_bank6 (
    .core_clk   (core_clk),
    .rst_n      (bank_rst_n[6]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[6]),
    .scan_out   (bank_scan_out[6]),
    .cfg_expand (cfg_expand[6]),
    .cfg_thresh (cfg_thresh[6]),
    .wr_valid   (port_valid[6]),
    .wr_op      (port_op[6]),
    .wr_addr    (port_addr[6*BANK_ADDR_W +: BANK_ADDR_W]),
    .wr_exp     (port_exp[6*2 +: 2]),
    .wr_mask    (port_mask[6*LANES +: LANES]),
    .wr_old     (port_old[6*LANES +: LANES]),
    .wr_data    (port_data[6*LANES*LLR_W +: LANES*LLR_W]),
    .wr_credit  (bank_wr_credit[6]),
    .rd_valid   (bank_rd_valid[6]),
    .rd_addr    (bank_rd_addr[6]),
    .rd_exp     (bank_rd_exp[6]),
    .rd_mask    ({LANES{1'b1}}),
    .rsp_valid  (bank_rsp_valid[6]),
    .rsp_data   (bank_rsp_data[6*LANES*OUT_W +: LANES*OUT_W])
  );
  hsb_bank u_bank7 (
    .core_clk   (core_clk),
    .rst_n      (bank_rst_n[7]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[7]),
    .scan_out   (bank_scan_out[7]),
    .cfg_expand (cfg_expand[7]),
    .cfg_thresh (cfg_thresh[7]),
    .wr_valid   (port_valid[7]),
    .wr_op      (port_op[7]),
    .wr_addr    (port_addr[7*BANK_ADDR_W +: BANK_ADDR_W]),
    .wr_exp     (port_exp[7*2 +: 2]),
    .wr_mask    (port_mask[7*LANES +: LANES]),
    .wr_old     (port_old[7*LANES +: LANES]),
    .wr_data    (port_data[7*LANES*LLR_W +: LANES*LLR_W]),
    .wr_credit  (bank_wr_credit[7]),
    .rd_valid   (bank_rd_valid[7]),
    .rd_addr    (bank_rd_addr[7]),
    .rd_exp     (bank_rd_exp[7]),
    .rd_mask    ({LANES{1'b1}}),
    .rsp_valid  (bank_rsp_valid[7]),
    .rsp_data   (bank_rsp_data[7*LANES*OUT_W +: LANES*OUT_W])
  );

endmodule
