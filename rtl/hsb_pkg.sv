// Umbrail-HSB sizes, field positions and the bank map
package hsb_pkg;

  // lanes per bank word, 16, or 8 in a build that defines HSB_LANES_8
`ifdef HSB_LANES_8
  localparam int LANES = 8;
`else
  localparam int LANES = 16;
`endif

  // storage
  localparam int BANKS = 8;
  localparam int MACROS = 8;
  localparam int PAGES = 8 * LANES;
  localparam int PAGE_LLRS = 2048;
  localparam int PAGE_WORDS = PAGE_LLRS / LANES;
  localparam int GROUPS = PAGE_WORDS / 8;
  localparam int MACRO_WORDS = 256;
  localparam int PAGE_W = $clog2(PAGES);
  localparam int BANK_ADDR_W = 3 + 8;

  // LLR and code widths
  localparam int LLR_W = 8;
  localparam int CODE_W = 4;
  localparam int OUT_W = 6;
  localparam int WORD_W = LANES * CODE_W;
  localparam int BEAT_LLRS = 16;

  // companding tables: eight magnitudes and seven thresholds, 7 bits each
  localparam int MAG_W = 7;
  localparam int EXPAND_W = 8 * MAG_W;
  localparam int THRESH_W = 7 * MAG_W;

  // context table
  localparam int CONTEXTS = 32;
  localparam int CTX_W = $clog2(CONTEXTS);
  localparam int KEY_W = 28;
  localparam int NCB_W = 15;
  localparam int MAX_CHAIN = 13;

  // readout beat: one word of every bank, and the number of its last beat
  localparam int BEAT_LANES = BANKS * LANES;
  localparam int BEAT_LANE_W = $clog2(BEAT_LANES);
  localparam int LAST_W = NCB_W - BEAT_LANE_W;

  // scan chains: 0 to 7 run through the banks, 8 to 14 the top's core domain, 15 the ring domain
  localparam int SCAN_CHAINS = 16;

  // register ring
  localparam int RING_W = 36;
  localparam logic [7:0] RING_NODE_ID = 8'h2a;

  // MAC event word
  localparam int MAC_W = 32;

  // descriptor fields
  localparam int DESC_SRC_LO = 0;
  localparam int DESC_DST_LO = 8;
  localparam int DESC_PROC_LO = 24;
  localparam int DESC_NDI = 28;
  localparam int DESC_RV_LO = 29;
  localparam int DESC_PRIO_LO = 31;
  localparam int DESC_QM_LO = 34;
  localparam int DESC_NCB_LO = 36;
  localparam int DESC_STREAM_LO = 51;

  // code-block geometry on llrN_geom
  localparam int GEOM_W = 38;
  localparam int GEOM_E_LO = 0;
  localparam int GEOM_ZC_LO = 18;
  localparam int GEOM_BG = 27;
  localparam int GEOM_F_LO = 28;

  // Bank of word w of page p: the low word bits XOR a hash of the group and page. Rows of a block start E / Qm
  // positions apart, and a hash that folds group bit i and page bit i onto the same bit lets those steps cancel, so
  // that the rows of a stream crowd onto a few banks (Qm 6 at E = 23,040 lost 3% of the combine rate). These terms
  // were picked by a sweep of every E and Qm of the combine rate, with pages in order and shuffled. At 8 lanes the
  // page has six bits, and bit 6 reads as zero.
  localparam int GROUP_W = $clog2(GROUPS);

  function automatic logic [2:0] bank_hash(input logic [GROUP_W-1:0] group, input logic [PAGE_W-1:0] page);
    logic [6:0] page_wide;
    page_wide = 7'(page);
    bank_hash[0] = page_wide[0] ^ page_wide[1] ^ page_wide[3] ^ page_wide[6];
    bank_hash[1] = group[1] ^ group[3] ^ page_wide[0] ^ page_wide[1] ^ page_wide[2] ^ page_wide[4] ^ page_wide[5];
    bank_hash[2] = group[0] ^ group[2] ^ page_wide[1] ^ page_wide[2] ^ page_wide[3] ^ page_wide[4];
  endfunction

endpackage
