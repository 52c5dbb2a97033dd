// =============================================================================
// sram_gate_bind.sv : SRAM clock edges in the lookup and egress
// =============================================================================

// -----------------------------------------------------------------------------
// Lookup: forwarding table banks and group table
// -----------------------------------------------------------------------------
// A lookup reads the bank that the top two bits of a DLID within the table
// select (bits 11:10 of 4,096 LIDs, bits 12:11 of 8,192), and a DLID beyond
// the table is dropped without one. A table write clocks the bank that
// address bits 9:8 select, and the group table is clocked for an adaptive
// lookup or a group write. Every pin is clocked in every cycle in shift mode.
module sram_gate_lookup_check #(
  parameter int LIDS = 4096
) (
  input logic        clk,
  input logic        scan_en,
  input logic        accepted,
  input logic [15:0] dlid,
  input logic        table_write,
  input logic [9:0]  table_addr,
  input logic        adaptive,
  input logic        group_write,
  input logic [3:0]  bank_clk,
  input logic        group_clk
);

  localparam int BANK_LSB = $clog2(LIDS) - 2;

  logic       lookup;
  logic [3:0] bank_allowed;

  assign lookup = accepted && dlid < LIDS;

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    assign bank_allowed[bank] = scan_en
                             || (lookup && dlid[BANK_LSB +: 2] == 2'(bank))
                             || (table_write && table_addr[9:8] == 2'(bank));

    sram_gate_pin #(.NAME($sformatf("forwarding bank %0d", bank))) u_pin (
      .clk     (clk),
      .pin     (bank_clk[bank]),
      .allowed (bank_allowed[bank])
    );
  end

  sram_gate_pin #(.NAME("group table")) u_group_pin (
    .clk     (clk),
    .pin     (group_clk),
    .allowed (scan_en || adaptive || group_write)
  );

  final begin
    $display("sram gate: %m: bank edges %0d/%0d/%0d/%0d (allowed %0d/%0d/%0d/%0d), group edges %0d (allowed %0d), %s",
             g_bank[0].u_pin.edges, g_bank[1].u_pin.edges, g_bank[2].u_pin.edges, g_bank[3].u_pin.edges,
             g_bank[0].u_pin.accesses, g_bank[1].u_pin.accesses, g_bank[2].u_pin.accesses,
             g_bank[3].u_pin.accesses, u_group_pin.edges, u_group_pin.accesses,
             $sformatf("%0d cycles, %0d skipped, %0d misses", u_group_pin.checked, u_group_pin.skipped,
                       g_bank[0].u_pin.misses + g_bank[1].u_pin.misses + g_bank[2].u_pin.misses
                       + g_bank[3].u_pin.misses + u_group_pin.misses));
  end

endmodule

// -----------------------------------------------------------------------------
// Egress: link array
// -----------------------------------------------------------------------------
// The read port is clocked for a grant that needs the array and the write port
// for an accepted enqueue
module sram_gate_egress_check (
  input logic clk,
  input logic scan_en,
  input logic grant_valid,
  input logic grant_more,
  input logic accept,
  input logic read_clk,
  input logic write_clk
);

  sram_gate_pin #(.NAME("link array read")) u_read_pin (
    .clk     (clk),
    .pin     (read_clk),
    .allowed (scan_en || (grant_valid && grant_more))
  );

  sram_gate_pin #(.NAME("link array write")) u_write_pin (
    .clk     (clk),
    .pin     (write_clk),
    .allowed (scan_en || accept)
  );

  final begin
    $display("sram gate: %m: read edges %0d (allowed %0d), write edges %0d (allowed %0d), %s",
             u_read_pin.edges, u_read_pin.accesses, u_write_pin.edges, u_write_pin.accesses,
             $sformatf("%0d cycles, %0d skipped, %0d misses", u_read_pin.checked, u_read_pin.skipped,
                       u_read_pin.misses + u_write_pin.misses));
  end

endmodule

// -----------------------------------------------------------------------------
// Binds
// -----------------------------------------------------------------------------
// Table size in LIDs, 4096 unless the run defines SRAM_GATE_LIDS
`ifndef SRAM_GATE_LIDS
`define SRAM_GATE_LIDS 4096
`endif

bind rtu_lookup sram_gate_lookup_check #(.LIDS(`SRAM_GATE_LIDS)) u_sram_gate (
  .clk         (clk),
  .scan_en     (scan_en),
  .accepted    (accepted),
  .dlid        (e0_dlid),
  .table_write (lft_write),
  .table_addr  (table_addr),
  .adaptive    (e2_adaptive),
  .group_write (group_write),
  .bank_clk    ({g_lft[3].u_lft.u_mem.clk, g_lft[2].u_lft.u_mem.clk,
                 g_lft[1].u_lft.u_mem.clk, g_lft[0].u_lft.u_mem.clk}),
  .group_clk   (u_group.u_mem.clk)
);

bind rtu_egress sram_gate_egress_check u_sram_gate (
  .clk         (core_clk),
  .scan_en     (scan_en),
  .grant_valid (grant_valid),
  .grant_more  (grant_more),
  .accept      (accept),
  .read_clk    (u_links.u_mem.rclk),
  .write_clk   (u_links.u_mem.wclk)
);
