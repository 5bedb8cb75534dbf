// ---------------------------------------------------------------------------
// sram_enable_tb.sv : SRAM enables against the specified accesses
// ---------------------------------------------------------------------------
`timescale 1ns/1ps

module vellum_mfa_sram_tb;
  import mfa_pkg::*;
  import mfa_tb_pkg::*;

  vellum_mfa_tb bench ();

  // The probes bind by module, because the instance names of the SRAMs and
  // partitions differ between the RTL and the two netlists.
  bind fakeram_256x128 sram_probe #(.ADDRESS_BITS(8), .DATA_BITS(128)) u_enable_probe (
    .clk     (clk),
    .ce      (ce_in),
    .we      (we_in),
    .address (addr_in),
    .wdata   (wd_in),
    .rdata   (rd_out)
  );

  bind fakeram7_128x64 sram_probe #(.ADDRESS_BITS(7), .DATA_BITS(64)) u_enable_probe (
    .clk     (clk),
    .ce      (ce_in),
    .we      (we_in),
    .address (addr_in),
    .wdata   (wd_in),
    .rdata   (rd_out)
  );

  bind mfa_port partition_probe u_partition_probe (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .port_en     (port_en),
    .mbist_start (mbist_start),
    .sys_fp      (sys_fp),
    .sys_mfp     (sys_mfp),
    .sys_swap    (sys_swap),
    .cfg_req     (cfg_req),
    .cfg_write   (cfg_write),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata)
  );

  // The specification gives no cycle in which a partition's data path enters
  // reset after core_rst_n falls, so accesses stop within RESET_GRACE.
  localparam int WRITE_WINDOW  = 16;
  localparam int UPDATE_WINDOW = 40;
  localparam int RESET_GRACE   = 8;
  localparam int EAST_DELAY    = 3;
  localparam int MBIST_SPAN    = 2564;

  // A sweep that may read ends within RESTART_SPAN cycles of the update or
  // swap that restarted it. An update within SWAP_MARGIN cycles of a swap may
  // use either map.
  localparam int RESTART_SPAN  = 200;
  localparam int SWAP_MARGIN   = 16;

  localparam int CAUSE_SWAP   = 0;
  localparam int CAUSE_RESET  = 1;
  localparam int CAUSE_MBIST  = 2;
  localparam int CAUSE_UPDATE = 3;

  localparam int PATH_OFF   = 0;
  localparam int PATH_WAIT  = 1;
  localparam int PATH_RUN   = 2;
  localparam int PATH_MBIST = 3;

  typedef struct {
    logic [127:0] data;
    longint       seq;
    longint       cycle;
  } taken_t;

  typedef struct {
    longint       cycle;
    logic [127:0] data;
    bit           may_drop;
  } read_t;

  typedef struct {
    longint expiry;
    int     address;
    bit     write;
    bit     by_register;
  } grant_t;

  taken_t  taken        [PORTS][$];
  read_t   bank_reads   [PORTS][$];
  grant_t  grants       [PORTS][2][$];
  int      path_state   [PORTS];
  longint  path_grace   [PORTS];
  longint  enable_cycle [PORTS];
  longint  mbist_from   [PORTS];
  longint  mbist_until  [PORTS];
  bit      enable_last  [PORTS];
  bit      in_reset     [PORTS];
  longint  line_seq     [PORTS];
  int      line_position[PORTS];
  int      frame_mfas   [PORTS];
  int      last_omfi    [PORTS];
  bit      written_valid[PORTS];
  longint  written_seq  [PORTS];
  int      written_addr [PORTS];
  bit      sram_ready;
  int      idle_from;
  int      idle_to;
  int      end_time;
  longint  sram_counts  [6];

  // slot checker state, kept from the partition's inputs and SRAM writes
  logic [7:0] standby_map   [PORTS][SLOTS];
  logic [7:0] active_map    [PORTS][SLOTS];
  logic [7:0] former_map    [PORTS][SLOTS];
  longint     swap_due      [PORTS];
  longint     swap_cycle    [PORTS];
  longint     clear_at      [PORTS];
  bit         slot_valid    [PORTS][SLOTS];
  bit         slot_mismatch [PORTS][SLOTS];
  bit         slot_unsure   [PORTS][SLOTS];
  logic [7:0] slot_accepted [PORTS][SLOTS];
  int         sweep_last    [PORTS];
  longint     restart_until [PORTS];
  longint     reading_until [PORTS];
  int         last_cause    [PORTS];
  int         quiet_count   [3];
  int         flagged_swaps;
  int         late_reads;

  function automatic string access_name(input bit write);
    string name;
    name = write ? "written" : "read";
    return name;
  endfunction

  function automatic string cause_name(input int cause);
    case (cause)
      CAUSE_SWAP:  return "map swap";
      CAUSE_RESET: return "core reset";
      CAUSE_MBIST: return "MBIST run";
      default:     return "slot update";
    endcase
  endfunction

  function automatic string ram_name(input int ram);
    if (ram < 4) return $sformatf("bank %0d", ram);
    return (ram == sram_probe_pkg::RAM_STATE) ? "slot state SRAM" : "JC history SRAM";
  endfunction

  task automatic sram_start();
    for (int port = 0; port < PORTS; port++) begin
      for (int ram = 0; ram <= sram_probe_pkg::RAM_KINDS; ram++) begin
        if (sram_probe_pkg::probes[port][ram] != 1)
          bench.fail($sformatf("port %0d: %0d probes on %s, expected 1", port, sram_probe_pkg::probes[port][ram],
                         (ram == sram_probe_pkg::RAM_KINDS) ? "the partition" : ram_name(ram)));
      end
      path_state[port]    = PATH_OFF;
      path_grace[port]    = -1;
      enable_cycle[port]  = 0;
      mbist_from[port]    = -1;
      mbist_until[port]   = -1;
      enable_last[port]   = 1'b0;
      in_reset[port]      = 1'b0;
      line_seq[port]      = 0;
      line_position[port] = -1;
      frame_mfas[port]    = -1;
      last_omfi[port]     = -1;
      written_valid[port] = 1'b0;
      swap_due[port]      = -1;
      swap_cycle[port]    = -(64'd1 << 40);
      clear_at[port]      = -1;
      sweep_last[port]    = -1;
      restart_until[port] = -1;
      reading_until[port] = -1;
      last_cause[port]    = CAUSE_RESET;
      clear_maps(port);
      clear_flags(port);
    end
    for (int cause = 0; cause < 3; cause++) quiet_count[cause] = 0;
    flagged_swaps = 0;
    late_reads    = 0;
    idle_from = -1;
    idle_to   = -1;
    end_time  = -1;
    for (int i = 0; i < bench.action_count; i++) begin
      if (bench.act_kind[i] == ACT_FIGURE && bench.act_arg[i][0] == 0) idle_from = bench.act_time[i];
      if (bench.act_kind[i] == ACT_FIGURE && bench.act_arg[i][0] == 1) idle_to = bench.act_time[i];
      if (bench.act_kind[i] == ACT_END) end_time = bench.act_time[i];
    end
    sram_ready = 1'b1;
  endtask

  function automatic bit functional_allowed(input int port, input longint cycle);
    return path_state[port] == PATH_RUN || cycle <= path_grace[port];
  endfunction

  // the data path leaves the running state
  task automatic path_stop(input int port, input longint grace, input int next_state);
    if (path_state[port] == PATH_RUN && grace > path_grace[port]) path_grace[port] = grace;
    path_state[port] = next_state;
    written_valid[port] = 1'b0;
  endtask

  task automatic boundary_step(input sram_probe_pkg::boundary_t entry);
    int     port;
    longint cycle;
    port  = entry.port;
    cycle = entry.edge_index;
    if (port < 0 || port >= PORTS) return;

    // A reset or MBIST clears the flags once accesses of the running path
    // have stopped, and a core reset also clears the maps.
    if (clear_at[port] >= 0 && cycle >= clear_at[port]) begin
      if (in_reset[port]) clear_maps(port);
      clear_flags(port);
      clear_at[port] = -1;
    end

    // standby writes, and the swap that copies those up to the cycle after it
    if (entry.cfg_req === 1'b1 && entry.cfg_write === 1'b1 && entry.cfg_addr >= 10'h080
        && entry.cfg_addr < 10'h080 + 10'(SLOTS))
      standby_map[port][int'(entry.cfg_addr) - 'h80] = entry.cfg_wdata[7:0];
    if (swap_due[port] == cycle) begin
      former_map[port] = active_map[port];
      active_map[port] = standby_map[port];
      swap_cycle[port] = cycle;
      swap_due[port]   = -1;
    end
    if (entry.swap === 1'b1 && entry.core_rst_n === 1'b1) begin
      swap_due[port] = cycle + 1;
      sweep_restart(port, cycle, CAUSE_SWAP);
    end

    // core reset, with the partition's own reset pipeline as grace
    if (entry.core_rst_n !== 1'b1) begin
      if (!in_reset[port]) begin
        path_stop(port, cycle + RESET_GRACE, PATH_OFF);
        clear_at[port] = cycle + RESET_GRACE + 1;
      end
      in_reset[port]    = 1'b1;
      enable_last[port] = 1'b0;
      mbist_until[port] = -1;
      path_state[port]  = PATH_OFF;
      swap_due[port]    = -1;
      return;
    end
    if (in_reset[port]) sweep_restart(port, cycle, CAUSE_RESET);
    in_reset[port] = 1'b0;

    // MBIST accesses run from 2 cycles after the start until 2,564 cycles after
    // it, with the data path in reset
    if (path_state[port] == PATH_MBIST && cycle >= mbist_until[port]) begin
      path_state[port] = enable_last[port] ? PATH_WAIT : PATH_OFF;
      sweep_restart(port, cycle, CAUSE_MBIST);
    end
    if (entry.mbist_start === 1'b1 && path_state[port] != PATH_MBIST) begin
      path_stop(port, cycle + 2, PATH_MBIST);
      mbist_from[port]  = cycle + 2;
      mbist_until[port] = cycle + MBIST_SPAN;
      clear_at[port]    = cycle + 2;
    end

    // port disable: in reset from 2 cycles after port_en falls
    if (entry.port_en !== 1'b1 && enable_last[port]) begin
      if (path_state[port] == PATH_RUN) path_stop(port, cycle + 2, PATH_OFF);
      else if (path_state[port] == PATH_WAIT) path_state[port] = PATH_OFF;
    end
    if (entry.port_en === 1'b1 && !enable_last[port]) begin
      enable_cycle[port] = cycle;
      if (path_state[port] == PATH_OFF) path_state[port] = PATH_WAIT;
    end
    enable_last[port] = entry.port_en === 1'b1;

    // release at the first pulse after the enable or after MBIST
    if (path_state[port] == PATH_WAIT && entry.sys_fp === 1'b1 && cycle > enable_cycle[port]) begin
      path_state[port]    = PATH_RUN;
      written_valid[port] = 1'b0;
    end
  endtask

  task automatic grant(input int port, input int which, input int address, input longint expiry,
                       input bit write, input bit by_register);
    grant_t entry;
    entry.expiry   = expiry;
    entry.address  = address;
    entry.write    = write;
    entry.by_register = by_register;
    grants[port][which].push_back(entry);
  endtask

  function automatic bit take_grant(input int port, input int which, input int address, input bit write,
                                    input bit functional);
    for (int i = 0; i < grants[port][which].size(); i++) begin
      if (grants[port][which][i].address == address && grants[port][which][i].write == write
          && (functional || grants[port][which][i].by_register)) begin
        grants[port][which].delete(i);
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic bank_write(input sram_probe_pkg::access_t entry, input longint cycle);
    int     port;
    int     address;
    int     found;
    longint seq;
    port    = entry.port;
    address = 4 * int'(entry.address) + entry.ram;
    found   = -1;
    for (int i = 0; i < taken[port].size(); i++) begin
      if (taken[port][i].data === entry.wdata) begin
        found = i;
        break;
      end
    end
    if (found < 0) begin
      bench.fail($sformatf("port %0d: %s written at row %0d with a word that is not a line word waiting to be written",
                     port, ram_name(entry.ram), entry.address));
      return;
    end
    seq = taken[port][found].seq;
    taken[port].delete(found);
    if (written_valid[port] && seq - written_seq[port] <= 3 && written_seq[port] - seq <= 3
        && address != (written_addr[port] + int'(seq - written_seq[port]) + 1024) % 1024)
      bench.fail($sformatf("port %0d: line word %0d written at buffer address %0d, expected %0d", port, seq, address,
                     (written_addr[port] + int'(seq - written_seq[port]) + 1024) % 1024));
    if (!written_valid[port] || seq > written_seq[port]) begin
      written_valid[port] = 1'b1;
      written_seq[port]   = seq;
      written_addr[port]  = address;
    end
  endtask

  task automatic access_step(input sram_probe_pkg::access_t entry);
    int     port;
    int     which;
    longint cycle;
    bit     functional;
    read_t  read;
    port  = entry.port;
    cycle = entry.edge_index - 1;
    if (port < 0 || port >= PORTS || entry.ram < 0) return;
    if (entry.unknown) begin
      bench.fail($sformatf("port %0d: %s enable or address unknown", port, ram_name(entry.ram)));
      return;
    end
    if (bench.started && bench.rel >= idle_from && bench.rel <= idle_to && idle_from >= 0)
      bench.fail($sformatf("port %0d: %s %s in the idle window", port, ram_name(entry.ram), access_name(entry.write)));
    if (cycle >= mbist_from[port] && cycle < mbist_until[port]) begin
      sram_counts[5]++;
      return;
    end
    functional = functional_allowed(port, cycle);
    if (entry.ram < 4) begin
      if (!functional) begin
        bench.fail($sformatf("port %0d: %s %s while the data path is in reset", port, ram_name(entry.ram),
                       access_name(entry.write)));
      end else if (entry.write) begin
        sram_counts[0]++;
        bank_write(entry, cycle);
      end else begin
        sram_counts[1]++;
        read.cycle    = cycle;
        read.data     = entry.rdata;
        read.may_drop = path_state[port] != PATH_RUN;
        bank_reads[port].push_back(read);
      end
      return;
    end
    which = (entry.ram == sram_probe_pkg::RAM_STATE) ? 0 : 1;
    sram_counts[2 + which]++;
    if (take_grant(port, which, int'(entry.address), entry.write, functional)) begin
      if (which == 0 && entry.write) state_update(port, int'(entry.address), entry.wdata[7:0], cycle);
    end else if (which == 0 && !entry.write) begin
      sweep_read(port, int'(entry.address), cycle);
    end else begin
      bench.fail($sformatf("port %0d: %s %s at slot %0d without a frame update, sweep or register read", port,
                     ram_name(entry.ram), access_name(entry.write), entry.address));
    end
  endtask

  // ---------------------------------------------------------------------------
  // tributary sweep
  // ---------------------------------------------------------------------------
  task automatic clear_maps(input int port);
    for (int slot = 0; slot < SLOTS; slot++) begin
      standby_map[port][slot] = 8'h00;
      active_map[port][slot]  = 8'h00;
      former_map[port][slot]  = 8'h00;
    end
  endtask

  task automatic clear_flags(input int port);
    for (int slot = 0; slot < SLOTS; slot++) begin
      slot_valid[port][slot]    = 1'b0;
      slot_mismatch[port][slot] = 1'b0;
      slot_unsure[port][slot]   = 1'b0;
      slot_accepted[port][slot] = 8'h00;
    end
  endtask

  function automatic bit entry_mismatch(input logic [7:0] accepted, input logic [7:0] entry);
    bit beyond;
    beyond = (accepted[7] && accepted[6:0] >= 7'(TRIBUTARIES)) || (entry[7] && entry[6:0] >= 7'(TRIBUTARIES));
    return (accepted[7] != entry[7]) || (accepted[7] && entry[7] && accepted[6:0] != entry[6:0]) || beyond;
  endfunction

  // valid and mismatching for certain, or possibly
  function automatic bit slot_flagged(input int port, input int slot);
    return slot_valid[port][slot] && slot_mismatch[port][slot] && !slot_unsure[port][slot];
  endfunction

  function automatic bit slot_readable(input int port, input int slot);
    return (slot_valid[port][slot] && slot_mismatch[port][slot]) || slot_unsure[port][slot];
  endfunction

  function automatic bit any_readable(input int port);
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (slot_readable(port, slot)) return 1'b1;
    end
    return 1'b0;
  endfunction

  // Every cause sends the sweep back to slot 0, but only an MSI update that
  // changes a mismatch flag or an accepted MSI starts a sweep that reads. A
  // swap that comes while such a sweep may still run starts it again. A swap
  // alone, a reset or MBIST starts a sweep that reads nothing.
  task automatic sweep_restart(input int port, input longint cycle, input int cause);
    bit reading;
    reading = cause == CAUSE_UPDATE || (cause == CAUSE_SWAP && cycle <= reading_until[port]);
    last_cause[port] = cause;
    if (reading) begin
      restart_until[port] = cycle + RESTART_SPAN;
      reading_until[port] = cycle + RESTART_SPAN;
      return;
    end
    if (cause != CAUSE_SWAP) reading_until[port] = -1;
    quiet_count[cause]++;
    if (cause == CAUSE_SWAP && any_readable(port)) flagged_swaps++;
  endtask

  // A frame update writes the accepted MSI, which the slot checker compares
  // with the active map. An entry that is not valid reads as an accepted MSI
  // of 0.
  task automatic state_update(input int port, input int slot, input logic [7:0] accepted, input longint cycle);
    bit mismatch;
    bit unsure;
    mismatch = entry_mismatch(accepted, active_map[port][slot]);
    unsure   = (cycle >= swap_cycle[port] - 2 && cycle <= swap_cycle[port] + SWAP_MARGIN)
               && entry_mismatch(accepted, former_map[port][slot]) != mismatch;
    if (mismatch != slot_mismatch[port][slot] || unsure || slot_unsure[port][slot]
        || accepted != slot_accepted[port][slot])
      sweep_restart(port, cycle, CAUSE_UPDATE);
    slot_valid[port][slot]    = 1'b1;
    slot_mismatch[port][slot] = mismatch;
    slot_unsure[port][slot]   = unsure;
    slot_accepted[port][slot] = accepted;
  endtask

  // The sweep reads only slots whose valid and mismatch flags are set, in
  // rising order from slot 0, and only in a sweep that an MSI update started.
  // A read either follows the last one with no such slot between them, or
  // starts a new sweep after an update or a swap.
  task automatic sweep_read(input int port, input int slot, input longint cycle);
    bit following;
    bit restarting;
    if (slot >= SLOTS || !slot_readable(port, slot)) begin
      bench.fail($sformatf("port %0d: slot state SRAM read at slot %0d, whose valid and mismatch flags are not both set",
                     port, slot));
      return;
    end
    if (cycle > reading_until[port]) begin
      late_reads++;
      bench.fail($sformatf("port %0d: slot state SRAM read at slot %0d in a sweep after a %s, with no MSI update that changed a mismatch flag or an accepted MSI within %0d cycles",
                     port, slot, cause_name(last_cause[port]), RESTART_SPAN));
      return;
    end
    following = slot > sweep_last[port];
    for (int other = sweep_last[port] + 1; other < slot && following; other++) begin
      if (slot_flagged(port, other)) following = 1'b0;
    end
    restarting = cycle <= restart_until[port];
    for (int other = 0; other < slot && restarting; other++) begin
      if (slot_flagged(port, other)) restarting = 1'b0;
    end
    if (!following && !restarting)
      bench.fail($sformatf("port %0d: sweep read at slot %0d out of order after slot %0d", port, slot, sweep_last[port]));
    sweep_last[port] = slot;
    sram_counts[4]++;
  endtask

  // east port word of the current cycle against the bank read 3 cycles before
  task automatic east_step(input int port, input longint now);
    int    count;
    read_t read;
    bit    data_word;
    bit    dropped;
    count   = 0;
    dropped = 1'b0;
    while (bank_reads[port].size() > 0 && bank_reads[port][0].cycle <= now - EAST_DELAY) begin
      if (bank_reads[port][0].cycle == now - EAST_DELAY) begin
        read = bank_reads[port][0];
        count++;
      end else if (!bank_reads[port][0].may_drop) begin
        bench.fail($sformatf("port %0d: bank read in cycle %0d left no word", port, bank_reads[port][0].cycle));
      end
      void'(bank_reads[port].pop_front());
    end
    data_word = bench.tdm_valid[port] === 1'b1 && !bench.invalid_word(port);
    if (data_word) begin
      if (count != 1)
        bench.fail($sformatf("port %0d: data word at the east port with %0d bank reads", port, count));
      else if (bench.tdm_data[WORD_BITS*port +: WORD_BITS] !== read.data)
        bench.fail($sformatf("port %0d: east word %h, bank read %h", port, bench.tdm_data[WORD_BITS*port +: WORD_BITS], read.data));
    end else if (count > 0 && !read.may_drop) begin
      bench.fail($sformatf("port %0d: bank read for a word that does not leave as data", port));
    end
  endtask

  // line words, frame positions and update grants, at the edge that takes them
  always @(posedge bench.core_clk) begin
    logic [127:0] data;
    sram_probe_pkg::edge_count++;
    if (sram_ready) begin
      for (int port = 0; port < PORTS; port++) begin
        if (bench.line_valid[port] !== 1'b1) continue;
        data = bench.line_data[WORD_BITS*port +: WORD_BITS];
        if (bench.line_sof[port] === 1'b1) line_position[port] = 0;
        else if (line_position[port] >= 0) line_position[port] = (line_position[port] + 1) % FRAME_WORDS;
        line_seq[port]++;
        if (path_state[port] != PATH_RUN && path_state[port] != PATH_WAIT
            && sram_probe_pkg::edge_count > path_grace[port]) continue;
        taken[port].push_back('{data, line_seq[port], sram_probe_pkg::edge_count});
        if (line_position[port] == 0) frame_mfas[port] = int'(data[127 - 8 * 6 -: 8]);
        if (line_position[port] == 2 * ROW_WORDS && last_omfi[port] >= 0) begin
          grant(port, 1, (last_omfi[port] + 1) % 80, sram_probe_pkg::edge_count + UPDATE_WINDOW, 1'b0, 1'b0);
          grant(port, 1, (last_omfi[port] + 1) % 80, sram_probe_pkg::edge_count + UPDATE_WINDOW, 1'b1, 1'b0);
        end
        if (line_position[port] == JC_WORD) begin
          last_omfi[port] = int'(data[7:0]);
          if (frame_mfas[port] >= 2 && frame_mfas[port] <= 81) begin
            grant(port, 0, frame_mfas[port] - 2, sram_probe_pkg::edge_count + UPDATE_WINDOW, 1'b0, 1'b0);
            grant(port, 0, frame_mfas[port] - 2, sram_probe_pkg::edge_count + UPDATE_WINDOW, 1'b1, 1'b0);
          end
        end
      end
    end
  end

  // SLOT_STATE and JC_STATE reads, held from the setup phase to pready
  always @(posedge bench.pclk) begin
    int port;
    int word_address;
    if (sram_ready && bench.apb_psel === 1'b1 && bench.apb_penable === 1'b0 && bench.apb_pwrite === 1'b0) begin
      port     = int'(bench.apb_paddr[15:12]) - 1;
      word_address = int'(bench.apb_paddr[11:2]);
      if (port >= 0 && port < PORTS && word_address >= 'h180 && word_address < 'h200)
        grant(port, 0, word_address - 'h180, 64'h7FFF_FFFF_FFFF_FFFF, 1'b0, 1'b1);
      if (port >= 0 && port < PORTS && word_address >= 'h200 && word_address < 'h280)
        grant(port, 1, word_address - 'h200, 64'h7FFF_FFFF_FFFF_FFFF, 1'b0, 1'b1);
    end
    if (sram_ready && bench.apb_pready === 1'b1) begin
      for (int port_index = 0; port_index < PORTS; port_index++)
        for (int which = 0; which < 2; which++)
          for (int i = 0; i < grants[port_index][which].size(); i++)
            if (grants[port_index][which][i].by_register)
              grants[port_index][which][i].expiry = sram_probe_pkg::edge_count + 2;
    end
  end

  always @(negedge bench.core_clk) begin
    longint now;
    #0.05;
    now = sram_probe_pkg::edge_count;
    if (!bench.checking) begin
      sram_probe_pkg::accesses.delete();
      sram_probe_pkg::boundary.delete();
    end else begin
      if (!sram_ready) sram_start();
      while (sram_probe_pkg::boundary.size() > 0) begin
        boundary_step(sram_probe_pkg::boundary[0]);
        void'(sram_probe_pkg::boundary.pop_front());
      end
      while (sram_probe_pkg::accesses.size() > 0) begin
        access_step(sram_probe_pkg::accesses[0]);
        void'(sram_probe_pkg::accesses.pop_front());
      end
      for (int port = 0; port < PORTS; port++) begin
        east_step(port, now);
        while (taken[port].size() > 0 && (taken[port][0].cycle < now - WRITE_WINDOW
               || (path_state[port] != PATH_RUN && path_state[port] != PATH_WAIT && now > path_grace[port])))
          void'(taken[port].pop_front());
        for (int which = 0; which < 2; which++)
          for (int i = grants[port][which].size() - 1; i >= 0; i--)
            if (grants[port][which][i].expiry < now) grants[port][which].delete(i);
      end
    end
  end

  // counts in the last cycle before the run ends
  always @(negedge bench.core_clk) begin
    #0.05;
    if (sram_ready && bench.started && bench.rel == end_time - 1) sram_report();
  end

  task automatic sram_report();
    $display("SRAM enables: %0d bank writes, %0d bank reads, %0d slot state (%0d in sweeps) and %0d JC history accesses, %0d in MBIST",
             sram_counts[0], sram_counts[1], sram_counts[2], sram_counts[4], sram_counts[3], sram_counts[5]);
    $display("SRAM enables: %0d sweep reads with no MSI update that changed a flag, after %0d map swaps (%0d with a valid mismatching slot), %0d core resets and %0d MBIST runs that start a sweep that reads nothing",
             late_reads, quiet_count[CAUSE_SWAP], flagged_swaps, quiet_count[CAUSE_RESET], quiet_count[CAUSE_MBIST]);
  endtask

endmodule
