// ---------------------------------------------------------------------------
// slot_tagger.sv : slot maps, lane tags and east port registers
// ---------------------------------------------------------------------------
module slot_tagger
  import mfa_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst,
  input  logic                              map_clk,
  input  logic                              map_rst,

  // slot maps
  input  logic                              standby_write,
  input  logic [SLOT_BITS-1:0]              standby_slot,
  input  logic [7:0]                        standby_data,
  input  logic                              swap_request,
  output logic                              map_swapped,
  output logic [SLOTS-1:0][7:0]             standby_map,
  output logic [SLOTS-1:0][7:0]             active_map,
  output logic                              map_wake,

  // word position, stage 2
  input  logic                              position_go,
  input  logic                              position_overhead,
  input  logic                              position_row_end,
  input  logic [3:0]                        position_group,

  // word control, stage 3
  input  logic                              word_go,
  input  logic                              word_first,
  input  logic                              word_ok,
  input  logic                              jc_go,
  input  logic [SLOT_BITS-1:0]              jc_slot,
  input  logic [CM_BITS-1:0]                jc_cm,
  input  logic                              jc_error,

  // bank multiplexer register, stage 5
  input  logic [WORD_BITS-1:0]              read_data,

  // east port
  output logic [WORD_BITS-1:0]              tdm_data,
  output logic                              tdm_valid,
  output logic                              tdm_sof,
  output logic [LANES*SLOT_BITS-1:0]        tdm_slot,
  output logic [LANES*TRIB_BITS-1:0]        tdm_trib,
  output logic [LANES*CLASS_BITS-1:0]       tdm_class,
  output logic                              tdm_jc_valid,
  output logic [SLOT_BITS-1:0]              tdm_jc_slot,
  output logic [TRIB_BITS-1:0]              tdm_jc_trib,
  output logic [CM_BITS-1:0]                tdm_jc_cm,
  output logic                              tdm_jc_err
);

  // ---------------------------------------------------------------------------
  // Slot maps
  // ---------------------------------------------------------------------------
  // The copy lands two cycles after the pulse register, between the last
  // lookup of the old frame and the first payload lookup of the new one.
  logic swap_delay;

  always_ff @(posedge map_clk) begin
    if (map_rst) begin
      swap_delay  <= 1'b0;
      map_swapped <= 1'b0;
    end else begin
      swap_delay  <= swap_request;
      map_swapped <= swap_delay;
    end
  end

  for (genvar s = 0; s < SLOTS; s++) begin : g_map
    always_ff @(posedge map_clk) begin
      if (map_rst) begin
        standby_map[s] <= 8'd0;
      end else if (standby_write & (standby_slot == SLOT_BITS'(s))) begin
        standby_map[s] <= standby_data;
      end
    end

    always_ff @(posedge map_clk) begin
      if (map_rst) begin
        active_map[s] <= 8'd0;
      end else if (map_swapped) begin
        active_map[s] <= standby_map[s];
      end
    end
  end

  assign map_wake = standby_write | swap_request | swap_delay | map_swapped;

  // ---------------------------------------------------------------------------
  // Slot and class (stage 3)
  // ---------------------------------------------------------------------------
  logic       overhead3;
  logic       row_end3;
  logic [3:0] group3;

  always_ff @(posedge clk) begin
    if (position_go) begin
      overhead3 <= position_overhead;
      row_end3  <= position_row_end;
      group3    <= position_group;
    end
  end

  // ---------------------------------------------------------------------------
  // Map lookup, first half: group select (stage 4)
  // ---------------------------------------------------------------------------
  // A lane's slot is 8*group + (lane mod 8), so each lane chooses among ten
  // entries only. Lanes 8 to 15 use the next group.
  logic                   go4;
  logic                   first4;
  logic                   ok4;
  logic                   overhead4;
  logic                   row_end4;
  logic [3:0]             group4;
  logic [3:0]             group4_next;
  logic [SLOT_GROUPS-1:0] select_low;
  logic [SLOT_GROUPS-1:0] select_high;
  logic                   jc_go4;
  logic [SLOT_BITS-1:0]   jc_slot4;
  logic [CM_BITS-1:0]     jc_cm4;
  logic                   jc_error4;

  always_ff @(posedge clk) begin
    if (rst) begin
      go4    <= 1'b0;
      first4 <= 1'b0;
      ok4    <= 1'b0;
      jc_go4 <= 1'b0;
    end else begin
      go4    <= word_go;
      first4 <= word_first;
      ok4    <= word_ok;
      jc_go4 <= jc_go;
    end
  end

  always_ff @(posedge clk) begin
    if (word_go) begin
      overhead4 <= overhead3;
      row_end4  <= row_end3;
      group4    <= group3;
      for (int h = 0; h < SLOT_GROUPS; h++) begin
        select_low[h] <= (group3 == 4'(h));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (jc_go) begin
      jc_slot4  <= jc_slot;
      jc_cm4    <= jc_cm;
      jc_error4 <= jc_error;
    end
  end

  assign group4_next = (group4 == 4'(SLOT_GROUPS - 1)) ? 4'd0 : group4 + 1'b1;

  // lanes 8 to 15 look one group further
  for (genvar h = 0; h < SLOT_GROUPS; h++) begin : g_select
    assign select_high[h] = select_low[(h + SLOT_GROUPS - 1) % SLOT_GROUPS];
  end

  // ---------------------------------------------------------------------------
  // Map lookup, second half: entry mux (stage 5)
  // ---------------------------------------------------------------------------
  logic                      go5;
  logic                      first5;
  logic                      ok5;
  logic                      overhead5;
  logic                      row_end5;
  logic [3:0]                group5;
  logic [3:0]                group5_next;
  logic [LANES-1:0][7:0]     entry5;
  logic [LANES-1:0][7:0]     entry4;
  logic                      jc_go5;
  logic [SLOT_BITS-1:0]      jc_slot5;
  logic [CM_BITS-1:0]        jc_cm5;
  logic                      jc_error5;
  logic [7:0]                jc_entry5;

  for (genvar i = 0; i < LANES; i++) begin : g_lookup
    logic [SLOT_GROUPS-1:0] select;

    assign select = (i < 8) ? select_low : select_high;

    always_comb begin
      entry4[i] = 8'd0;
      for (int h = 0; h < SLOT_GROUPS; h++) begin
        entry4[i] = entry4[i] | (active_map[8*h + i % 8] & {8{select[h]}});
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      go5    <= 1'b0;
      first5 <= 1'b0;
      ok5    <= 1'b0;
      jc_go5 <= 1'b0;
    end else begin
      go5    <= go4;
      first5 <= first4;
      ok5    <= ok4;
      jc_go5 <= jc_go4;
    end
  end

  always_ff @(posedge clk) begin
    if (go4) begin
      overhead5   <= overhead4;
      row_end5    <= row_end4;
      group5      <= group4;
      group5_next <= group4_next;
    end
  end

  always_ff @(posedge clk) begin
    if (ok4 & ~overhead4) begin
      entry5 <= entry4;
    end
  end

  always_ff @(posedge clk) begin
    if (jc_go4) begin
      jc_slot5  <= jc_slot4;
      jc_cm5    <= jc_cm4;
      jc_error5 <= jc_error4;
      jc_entry5 <= active_map[jc_slot4];
    end
  end

  // ---------------------------------------------------------------------------
  // Tag merge and east port registers (stage 6)
  // ---------------------------------------------------------------------------
  // Slot and class are equal over lanes 0 to 7 and over lanes 8 to 15, so
  // each half has one register set. The low three slot bits are the lane
  // number whenever the lane carries payload.
  logic                  east_load;
  logic [1:0]            half_payload;
  logic [1:0][3:0]       half_group;
  logic [1:0][1:0]       half_class;
  logic [1:0]            east_payload;
  logic [1:0][3:0]       east_group;
  logic [1:0][1:0]       east_class;
  logic [LANES-1:0][6:0] trib6;
  logic [LANES-1:0][6:0] east_trib;

  assign east_load = go5 | tdm_valid;

  for (genvar j = 0; j < 2; j++) begin : g_half
    logic stuff;

    assign stuff           = row_end5 & (j == 1);
    assign half_payload[j] = ok5 & ~overhead5 & ~stuff;
    assign half_group[j]   = ~half_payload[j] ? 4'd0 : (j == 0) ? group5 : group5_next;

    always_comb begin
      if (~go5) begin
        half_class[j] = '0;
      end else if (~ok5) begin
        half_class[j] = CLASS_INVALID;
      end else if (overhead5) begin
        half_class[j] = CLASS_OVERHEAD;
      end else if (stuff) begin
        half_class[j] = CLASS_STUFF;
      end else begin
        half_class[j] = CLASS_PAYLOAD;
      end
    end
  end

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    always_comb begin
      if (half_payload[i / 8] & entry5[i][7]) begin
        trib6[i] = entry5[i][6:0];
      end else if (go5) begin
        trib6[i] = TRIB_NONE;
      end else begin
        trib6[i] = '0;
      end
    end

    assign tdm_slot[SLOT_BITS*i + 3 +: 4]   = east_group[i / 8];
    assign tdm_slot[SLOT_BITS*i +: 3]       = 3'(i % 8) & {3{east_payload[i / 8]}};
    assign tdm_trib[TRIB_BITS*i +: TRIB_BITS] = east_trib[i];
    assign tdm_class[CLASS_BITS*i +: CLASS_BITS] = east_class[i / 8];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tdm_valid <= 1'b0;
      tdm_sof   <= 1'b0;
    end else begin
      tdm_valid <= go5;
      tdm_sof   <= first5;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tdm_data     <= '0;
      east_payload <= '0;
      east_group   <= '0;
      east_class   <= '0;
      east_trib    <= '0;
    end else if (east_load) begin
      tdm_data     <= ok5 ? read_data : '0;
      east_payload <= half_payload;
      east_group   <= half_group;
      east_class   <= half_class;
      east_trib    <= trib6;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tdm_jc_valid <= 1'b0;
      tdm_jc_slot  <= '0;
      tdm_jc_trib  <= '0;
      tdm_jc_cm    <= '0;
      tdm_jc_err   <= 1'b0;
    end else if (jc_go5 | tdm_jc_valid) begin
      tdm_jc_valid <= jc_go5;
      tdm_jc_slot  <= jc_go5 ? jc_slot5 : '0;
      tdm_jc_trib  <= ~jc_go5 ? '0 : jc_entry5[7] ? jc_entry5[6:0] : TRIB_NONE;
      tdm_jc_cm    <= jc_go5 ? jc_cm5 : '0;
      tdm_jc_err   <= jc_go5 & jc_error5;
    end
  end

endmodule
