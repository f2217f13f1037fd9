// Page allocator: free map, chain links and page owners
//
// Free pages are kept as a bitmap, and the lowest free page is offered for the next allocation from a register, found
// a cycle ahead in the map as the edge will leave it. A release counts at once and reaches the map a cycle later, as
// a registered mask of the owner's pages. Each allocated page
// records the context that owns it and the page before it in a chain links to it, so a context's pages are released
// in one cycle by owner and walked one a cycle by link.
module hsb_page_alloc
  import hsb_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  output logic [7:0]           free_count,
  output logic [PAGE_W-1:0]    alloc_page,
  input  logic                 alloc,
  input  logic                 alloc_first,
  input  logic [CTX_W-1:0]     alloc_owner,

  input  logic                 release_valid,
  input  logic [CTX_W-1:0]     release_owner,
  input  logic [3:0]           release_count,

  input  logic [PAGE_W-1:0]    walk_page,
  output logic [PAGE_W-1:0]    walk_next,

  input  logic [PAGE_W-1:0]    link_rd_page,
  output logic [PAGE_W-1:0]    link_rd_next
);

  localparam int GROUP = 8;
  localparam int GROUPS_N = PAGES / GROUP;

  logic [PAGES-1:0]   free_map;
  logic [PAGE_W-1:0]  link [PAGES];
  logic [CTX_W-1:0]   owner [PAGES];
  logic [PAGE_W-1:0]  last_page;

  logic [PAGES-1:0]   release_mask;
  logic [PAGES-1:0]   release_q;
  logic [PAGES-1:0]   alloc_mask;
  logic [PAGES-1:0]   free_next;

  // lowest free page of the next map, by group then bit, found both with and without this cycle's allocation so
  // that alloc only picks between them at the end
  function automatic logic [PAGE_W-1:0] lowest(input logic [PAGES-1:0] map);
    logic [GROUPS_N-1:0] group_any;
    logic [2:0]          group_low [GROUPS_N];
    logic [3:0]          first_group;
    for (int g = 0; g < GROUPS_N; g++) begin
      group_any[g] = |map[g*GROUP +: GROUP];
      group_low[g] = 3'd0;
      for (int b = GROUP - 1; b >= 0; b--) begin
        if (map[g*GROUP + b]) begin
          group_low[g] = 3'(b);
        end
      end
    end
    first_group = 4'd0;
    for (int g = GROUPS_N - 1; g >= 0; g--) begin
      if (group_any[g]) begin
        first_group = 4'(g);
      end
    end
    lowest = {first_group, group_low[first_group]};
  endfunction

  // lowest free page as one bit of the map
  function automatic logic [PAGES-1:0] lowest_bit(input logic [PAGES-1:0] map);
    logic [PAGES-1:0] below;
    below[0] = 1'b0;
    for (int p = 1; p < PAGES; p++) begin
      below[p] = below[p-1] | map[p-1];
    end
    lowest_bit = map & ~below;
  endfunction

  // The page offered is also kept as one bit of the map, so that the next search takes it out of the map with no
  // decoder ahead of it.
  logic [PAGES-1:0]   free_kept;
  logic [PAGES-1:0]   offered;

  always_comb begin
    alloc_mask = offered & {PAGES{alloc}};
    for (int p = 0; p < PAGES; p++) begin
      release_mask[p] = release_valid & ~free_map[p] & (owner[p] == release_owner);
    end
    free_kept = free_map | release_q;
    free_next = free_kept & ~alloc_mask;
  end

  // free map, count and the next page offered
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_map <= '1;
      release_q <= '0;
      free_count <= 8'(PAGES);
      alloc_page <= '0;
      offered <= PAGES'(1);
    end else begin
      release_q <= release_mask;
      free_map <= free_next;
      alloc_page <= alloc ? lowest(free_kept & ~offered) : lowest(free_kept);
      offered <= alloc ? lowest_bit(free_kept & ~offered) : lowest_bit(free_kept);
      free_count <= free_count + (release_valid ? 8'(release_count) : 8'd0) - (alloc ? 8'd1 : 8'd0);
    end
  end

  // owners and links
  always_ff @(posedge clk) begin
    if (alloc) begin
      owner[alloc_page] <= alloc_owner;
      last_page <= alloc_page;
      if (!alloc_first) begin
        link[last_page] <= alloc_page;
      end
    end
  end

  // The offered bit is the page offered, or none when no page is free and the page number reads 0. The checks start
  // with the first reset, since a random start state may break them.
`ifndef SYNTHESIS
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_seen && rst_n && offered != '0) begin
      assert (offered == (PAGES'(1) << alloc_page))
        else $error("page allocator: the offered bit differs from the page offered");
    end
    if (reset_seen && rst_n && alloc) begin
      assert (offered != '0)
        else $error("page allocator: a page taken while none is offered");
    end
  end
`endif

  // chain reads, combinational
  assign walk_next = link[walk_page];
  assign link_rd_next = link[link_rd_page];

endmodule
