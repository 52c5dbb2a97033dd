// =============================================================================
// sram_gate_tb.sv : clock gates of the three SRAM wrappers
// =============================================================================
module sram_gate_tb #(
  parameter int TABLE_BITS = 64
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime PERIOD = 10ns;

  // Forwarding table bank: 256x64 in release 4.0, 256x128 from release 5.0
  localparam string TABLE_NAME = TABLE_BITS == 128 ? "rtu_sram_256x128" : "rtu_sram_256x64";

  // Cycles of each phase
  localparam int FUNCTIONAL_CYCLES = 4000;
  localparam int SHIFT_CYCLES      = 1000;
  localparam int MIXED_CYCLES      = 1000;
  localparam int CLOSING_CYCLES    = 1000;

  // ---------------------------------------------------------------------------
  // Wrappers
  // ---------------------------------------------------------------------------
  logic        clk = 1'b0;
  logic        test_enable;

  logic                  table_ce;
  logic                  table_we;
  logic [7:0]            table_addr;
  logic [TABLE_BITS-1:0] table_wdata;
  logic [TABLE_BITS-1:0] table_rdata;

  logic        group_ce;
  logic        group_we;
  logic [7:0]  group_addr;
  logic [31:0] group_wdata;
  logic [31:0] group_rdata;

  logic        links_re;
  logic [6:0]  links_raddr;
  logic [63:0] links_rdata;
  logic        links_we;
  logic [6:0]  links_waddr;
  logic [63:0] links_wdata;

  if (TABLE_BITS == 128) begin : g_table
    rtu_sram_256x128 u_sram (
      .clk         (clk),
      .test_enable (test_enable),
      .ce          (table_ce),
      .we          (table_we),
      .addr        (table_addr),
      .wdata       (table_wdata),
      .rdata       (table_rdata)
    );
  end else begin : g_table
    rtu_sram_256x64 u_sram (
      .clk         (clk),
      .test_enable (test_enable),
      .ce          (table_ce),
      .we          (table_we),
      .addr        (table_addr),
      .wdata       (table_wdata),
      .rdata       (table_rdata)
    );
  end

  rtu_sram_256x32 u_group (
    .clk         (clk),
    .test_enable (test_enable),
    .ce          (group_ce),
    .we          (group_we),
    .addr        (group_addr),
    .wdata       (group_wdata),
    .rdata       (group_rdata)
  );

  rtu_rf_128x64 u_links (
    .clk         (clk),
    .test_enable (test_enable),
    .re          (links_re),
    .raddr       (links_raddr),
    .rdata       (links_rdata),
    .we          (links_we),
    .waddr       (links_waddr),
    .wdata       (links_wdata)
  );

  // ---------------------------------------------------------------------------
  // Clock pins of the SRAM models
  // ---------------------------------------------------------------------------
  // A pin rises once at each access and once in every cycle in shift mode
  sram_gate_pin #(.NAME({TABLE_NAME, " clk"})) u_table_pin (
    .clk     (clk),
    .pin     (g_table.u_sram.u_mem.clk),
    .allowed (table_ce || test_enable)
  );

  sram_gate_pin #(.NAME("rtu_sram_256x32 clk")) u_group_pin (
    .clk     (clk),
    .pin     (u_group.u_mem.clk),
    .allowed (group_ce || test_enable)
  );

  sram_gate_pin #(.NAME("rtu_rf_128x64 rclk")) u_read_pin (
    .clk     (clk),
    .pin     (u_links.u_mem.rclk),
    .allowed (links_re || test_enable)
  );

  sram_gate_pin #(.NAME("rtu_rf_128x64 wclk")) u_write_pin (
    .clk     (clk),
    .pin     (u_links.u_mem.wclk),
    .allowed (links_we || test_enable)
  );

  // ---------------------------------------------------------------------------
  // Memory models
  // ---------------------------------------------------------------------------
  // The read data is known after a read of a written word and then holds
  // through idle cycles. A write, a shift-mode edge without an access, and a
  // read of the word written at the same edge leave it undefined.
  logic [TABLE_BITS-1:0] table_words [256];
  bit                    table_stored [256];
  logic [TABLE_BITS-1:0] table_expected;
  bit                    table_known;

  logic [31:0] group_words [256];
  bit          group_stored [256];
  logic [31:0] group_expected;
  bit          group_known;

  logic [63:0] links_words [128];
  bit          links_stored [128];
  logic [63:0] links_expected;
  bit          links_known;

  // Tallies
  int cycles;
  int shift_cycles;
  int data_misses;
  int table_reads, table_writes, table_held;
  int group_reads, group_writes, group_held;
  int links_reads, links_writes, links_held;

  task automatic model_edge();
    if (table_ce && table_we) begin
      table_words[table_addr]  = table_wdata;
      table_stored[table_addr] = 1;
      table_known              = 0;
      table_writes++;
    end else if (table_ce) begin
      table_expected = table_words[table_addr];
      table_known    = table_stored[table_addr];
    end else if (test_enable) begin
      table_known = 0;
    end

    if (group_ce && group_we) begin
      group_words[group_addr]  = group_wdata;
      group_stored[group_addr] = 1;
      group_known              = 0;
      group_writes++;
    end else if (group_ce) begin
      group_expected = group_words[group_addr];
      group_known    = group_stored[group_addr];
    end else if (test_enable) begin
      group_known = 0;
    end

    // The read port sees the array as it was before this edge's write
    if (links_re) begin
      links_expected = links_words[links_raddr];
      links_known    = links_stored[links_raddr] && !(links_we && links_raddr == links_waddr);
    end else if (test_enable) begin
      links_known = 0;
    end
    if (links_we) begin
      links_words[links_waddr]  = links_wdata;
      links_stored[links_waddr] = 1;
      links_writes++;
    end
  endtask

  // Read data after the rising edge
  task automatic check_data(input string name, input bit known, input logic [TABLE_BITS-1:0] value,
                            input logic [TABLE_BITS-1:0] expected, input bit read, ref int reads, ref int held);
    if (!known)
      return;
    if (value !== expected) begin
      data_misses++;
      if (read)
        $error("sram gate: %s: read data %h at %0.1f ns, %h stored", name, value, $realtime, expected);
      else
        $error("sram gate: %s: read data %h at %0.1f ns over an idle cycle, %h read last", name, value, $realtime,
               expected);
    end else if (read) begin
      reads++;
    end else begin
      held++;
    end
  endtask

  // The models' own enables stay on the wrapper's pins
  int enable_misses;

  task automatic check_enables();
    if (g_table.u_sram.u_mem.ce_in !== table_ce || g_table.u_sram.u_mem.we_in !== table_we
        || u_group.u_mem.ce_in !== group_ce || u_group.u_mem.we_in !== group_we
        || u_links.u_mem.ren_in !== links_re || u_links.u_mem.wen_in !== links_we) begin
      enable_misses++;
      $error("sram gate: enables (ce we, ce we, re we) at %0.1f ns: %b%b %b%b %b%b in the models, %b%b %b%b %b%b set",
             $realtime, g_table.u_sram.u_mem.ce_in, g_table.u_sram.u_mem.we_in, u_group.u_mem.ce_in,
             u_group.u_mem.we_in, u_links.u_mem.ren_in, u_links.u_mem.wen_in, table_ce, table_we, group_ce, group_we, links_re, links_we);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Cycle
  // ---------------------------------------------------------------------------
  // Inputs change at the falling edge, the models take the rising edge, and
  // the read data is checked a quarter period after it.
  task automatic cycle();
    bit table_read;
    bit group_read;
    bit links_read;

    table_read = table_ce && !table_we;
    group_read = group_ce && !group_we;
    links_read = links_re;

    #(PERIOD / 2);
    check_enables();
    clk = 1'b1;
    model_edge();
    cycles++;
    shift_cycles += int'(test_enable);

    #(PERIOD / 4);
    check_data(TABLE_NAME, table_known, table_rdata, table_expected, table_read, table_reads, table_held);
    check_data("rtu_sram_256x32", group_known, TABLE_BITS'(group_rdata), TABLE_BITS'(group_expected), group_read,
               group_reads, group_held);
    check_data("rtu_rf_128x64", links_known, TABLE_BITS'(links_rdata), TABLE_BITS'(links_expected), links_read,
               links_reads, links_held);

    #(PERIOD / 4) clk = 1'b0;
  endtask

  // ---------------------------------------------------------------------------
  // Stimulus
  // ---------------------------------------------------------------------------
  function automatic logic [63:0] random_word();
    return {$urandom(), $urandom()};
  endfunction

  // Words are drawn top first, as in random_word, so that a 64-bit bank gets
  // exactly random_word's data
  function automatic logic [TABLE_BITS-1:0] random_table_word();
    logic [TABLE_BITS-1:0] word;
    for (int part = TABLE_BITS / 32 - 1; part >= 0; part--)
      word[32*part +: 32] = $urandom();
    return word;
  endfunction

  // Accesses come in blocks of 64 cycles at 5%, 40% or 90% of the cycles, so
  // that read data must hold through long idle runs as well as short ones.
  int access_percent;

  function automatic bit chance(input int percent);
    return $urandom_range(99) < percent;
  endfunction

  task automatic drive_random(input int shift_percent);
    if (cycles % 64 == 0)
      case ($urandom_range(2))
        0:       access_percent = 5;
        1:       access_percent = 40;
        default: access_percent = 90;
      endcase

    test_enable = chance(shift_percent);

    // The write enables toggle on their own, outside the accesses too
    table_ce    = chance(access_percent);
    table_we    = chance(40);
    table_addr  = 8'($urandom());
    table_wdata = random_table_word();

    group_ce    = chance(access_percent);
    group_we    = chance(40);
    group_addr  = 8'($urandom());
    group_wdata = 32'($urandom());

    links_re    = chance(access_percent);
    links_raddr = 7'($urandom());
    links_we    = chance(access_percent / 2);
    links_waddr = 7'($urandom());
    links_wdata = random_word();
  endtask

  task automatic run_random(input int count, input int shift_percent);
    repeat (count) begin
      drive_random(shift_percent);
      cycle();
    end
  endtask

  // Every word is written once, so that every later read has a known word
  task automatic fill();
    test_enable = 0;
    links_re    = 0;
    links_raddr = '0;
    for (int address = 0; address < 256; address++) begin
      table_ce    = 1;
      table_we    = 1;
      table_addr  = 8'(address);
      table_wdata = random_table_word();
      group_ce    = 1;
      group_we    = 1;
      group_addr  = 8'(address);
      group_wdata = 32'($urandom());
      links_we    = address < 128;
      links_waddr = 7'(address);
      links_wdata = random_word();
      cycle();
    end
  endtask

  // ---------------------------------------------------------------------------
  // Summary
  // ---------------------------------------------------------------------------
  task automatic report();
    int misses;

    $display("sram gate: %s: %0d cycles, edges %0d (allowed %0d), writes %0d, reads %0d, held %0d", TABLE_NAME,
             u_table_pin.checked, u_table_pin.edges, u_table_pin.accesses, table_writes, table_reads, table_held);
    $display("sram gate: rtu_sram_256x32: %0d cycles, edges %0d (allowed %0d), writes %0d, reads %0d, held %0d",
             u_group_pin.checked, u_group_pin.edges, u_group_pin.accesses, group_writes, group_reads, group_held);
    $display("sram gate: rtu_rf_128x64: %0d cycles, read edges %0d (allowed %0d), write edges %0d (allowed %0d), %s",
             u_read_pin.checked, u_read_pin.edges, u_read_pin.accesses, u_write_pin.edges, u_write_pin.accesses,
             $sformatf("writes %0d, reads %0d, held %0d", links_writes, links_reads, links_held));

    misses = data_misses + enable_misses + u_table_pin.misses + u_group_pin.misses + u_read_pin.misses
           + u_write_pin.misses;

    // Every cycle must have been checked at every pin
    if (u_table_pin.checked != cycles || u_group_pin.checked != cycles || u_read_pin.checked != cycles
        || u_write_pin.checked != cycles) begin
      misses++;
      $error("sram gate: %0d cycles run, pins checked %0d, %0d, %0d and %0d", cycles, u_table_pin.checked,
             u_group_pin.checked, u_read_pin.checked, u_write_pin.checked);
    end

    $display("sram gate: %0d cycles, %0d in shift mode, %0d edge misses, %0d data misses, %0d enable misses", cycles,
             shift_cycles, misses - data_misses - enable_misses, data_misses, enable_misses);
    if (misses == 0)
      $display("SRAM GATE PASS");
    else
      $display("SRAM GATE FAIL");
  endtask

  // ---------------------------------------------------------------------------
  // Main
  // ---------------------------------------------------------------------------
  int unsigned seed;

  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    process::self().srandom(seed);

    cycles         = 0;
    shift_cycles   = 0;
    data_misses    = 0;
    enable_misses  = 0;
    access_percent = 40;
    table_known    = 0;
    group_known    = 0;
    links_known    = 0;
    {table_reads, table_writes, table_held} = '0;
    {group_reads, group_writes, group_held} = '0;
    {links_reads, links_writes, links_held} = '0;

    fill();
    run_random(FUNCTIONAL_CYCLES, 0);
    run_random(SHIFT_CYCLES, 100);
    run_random(MIXED_CYCLES, 20);
    run_random(CLOSING_CYCLES, 0);

    // The pin checks of the last falling edge run first
    #(PERIOD / 4);
    report();
    $finish;
  end

endmodule
