// 64x256 single-port SRAM with its BIST multiplexer and read comparator.
// The BIST controller sits in the middle of the block, up to 200 um from an
// ingress macro, so its signals take one register stage here, beside the
// macro, before they reach it. The controller allows for that cycle.
module ydm_sram_64x256 (
  input  logic         clk,
  input  logic         ce,
  input  logic         we,
  input  logic [5:0]   addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata,

  input  logic         bist_sel,
  input  logic         bist_ce,
  input  logic         bist_we,
  input  logic [5:0]   bist_addr,
  input  logic         bist_data,
  input  logic         bist_cmp,
  output logic         bist_mismatch
);

  logic         ram_ce;
  logic         ram_we;
  logic [5:0]   ram_addr;
  logic [255:0] ram_wdata;

  logic         stage_ce;
  logic         stage_we;
  logic [5:0]   stage_addr;
  logic         stage_data;
  logic         stage_cmp;

  // BIST register stage
  // Left ungated and without reset, so that it follows the controller's
  // outputs, which reset to idle, from the first cycle on and never holds a
  // stale access for the next run. Kept, because synthesis would otherwise
  // merge the four wrappers' equal stages into one far from three of them.
  (* keep *) always_ff @(posedge clk) begin
    stage_ce   <= bist_ce;
    stage_we   <= bist_we;
    stage_addr <= bist_addr;
    stage_data <= bist_data;
    stage_cmp  <= bist_cmp;
  end

  // BIST multiplexer
  assign ram_ce    = bist_sel ? stage_ce : ce;
  assign ram_we    = bist_sel ? stage_we : we;
  assign ram_addr  = bist_sel ? stage_addr : addr;
  assign ram_wdata = bist_sel ? {256{stage_data}} : wdata;

  fakeram7_64x256 u_ram (
    .clk     (clk),
    .ce_in   (ram_ce),
    .we_in   (ram_we),
    .addr_in (ram_addr),
    .wd_in   (ram_wdata),
    .rd_out  (rdata)
  );

  // Read comparator; the compare bit comes the cycle after a BIST read
  always_ff @(posedge clk) begin
    bist_mismatch <= stage_cmp & (rdata != {256{stage_data}});
  end

endmodule
