// Picker: one command per subchannel per cycle from registered ready bits, row hits first, then oldest.
module mcs_picker
  import mcs_pkg::*;
  import mcs_sched_pkg::*;
#(
  parameter int QUEUE_ENTRIES = 32
) (
  input  logic                           clk,
  input  logic                           rst,
  input  logic                           scan_en,

  // QUEUE
  input  logic [QUEUE_ENTRIES-1:0]       entry_valid,
  input  entry_key_t [QUEUE_ENTRIES-1:0] entry_key,
  input  logic [QUEUE_ENTRIES-1:0]       entry_row_hit,
  input  logic [QUEUE_ENTRIES-1:0]       entry_aged,
  input  logic [QUEUE_ENTRIES-1:0]       alloc,
  input  entry_key_t                     alloc_key,
  input  logic                           flush,             // entries dropped at this edge

  // BANK FLAGS FOR THE CYCLE AFTER NEXT
  input  logic [BANKS-1:0]               may_miss,          // PRE if open, else ACT
  input  logic [BANKS-1:0]               may_read,
  input  logic [BANKS-1:0]               may_write,

  // SUBCHANNEL CONDITIONS FOR THE NEXT CYCLE
  input  logic [1:0][3:0]                class_ok,          // column class may issue
  input  logic [1:0][3:0]                resource_ok,       // its credit, read ID or buffer slot is there
  input  logic [1:0]                     miss_enable,
  input  logic                           completion_last,   // one completion entry left
  input  logic                           read_id_last,      // one read ID left

  // THIS CYCLE
  input  logic [1:0]                     send_go,           // SEND takes the subchannel's slot
  input  logic [1:0]                     late_act,          // ACT issued in the previous cycle
  input  logic [1:0]                     act_tight,         // and no ACT is left for the next cycle

  // PICK OF THE PREVIOUS CYCLE, FROM THE ISSUE REGISTER
  input  logic [1:0]                     late_pick,         // ACT, PRE or column command from the queue
  input  logic [1:0]                     late_column,
  input  logic [1:0][3:0]                late_class,
  input  entry_key_t [1:0]               late_key,

  // PICKS
  output logic [QUEUE_ENTRIES-1:0]       issued,            // column commands, entry leaves the queue
  output logic [1:0]                     pick_miss,         // PRE or ACT, by the open bit
  output logic [1:0]                     pick_column,
  output entry_key_t [1:0]               pick_key,          // before a SEND takes the slot
  output logic [1:0][INDEX_BITS-1:0]     pick_index,
  output logic                           any_ready
);

  localparam int N = QUEUE_ENTRIES;

  // LOCAL COPY OF THE BANK FIELDS
  // The ready bits read each entry's subchannel, DIMM, direction, group and
  // bank from a copy of its own, written with the queue's key at allocation.
  // The queue's key register also drives the pick mux, the allocation
  // compare, the order counts and the bank-flag selects; through its buffer
  // tree it was the start of the longest path into the ready bits (the
  // placed path report in runs/place_alloc_fix.rst). Read only while the
  // entry is valid, so no reset.
  typedef struct packed {
    logic       sub;
    logic [2:0] group;
    logic [1:0] bank;
    logic [1:0] op;
  } local_key_t;

  local_key_t [N-1:0] local_key;

  for (genvar i = 0; i < N; i++) begin : g_local_key
    logic local_clk;

    mcs_clock_gate u_local_gate (
      .clk         (clk),
      .enable      (alloc[i]),
      .test_enable (scan_en),
      .gated_clk   (local_clk)
    );

    always_ff @(posedge local_clk) begin
      local_key[i] <= '{sub: alloc_key.sub, group: alloc_key.group, bank: alloc_key.bank, op: alloc_key.op};
    end
  end

  // ENTRY DECODE
  logic [N-1:0] sub;
  logic [N-1:0] persistent;
  logic [N-1:0] is_write;
  logic [N-1:0] is_xread;

  for (genvar i = 0; i < N; i++) begin : g_decode
    assign sub[i] = local_key[i].sub;
    assign persistent[i] = local_key[i].op[1];
    assign is_write[i] = local_key[i].op[0];
    assign is_xread[i] = (local_key[i].op == OP_XREAD);
  end

  // PAIR MATRICES, WRITTEN ON ALLOCATION
  // older[j][i]: j arrived before i on the same subchannel, both directions
  // stored. same_bank includes the subchannel and the DIMM, one bit a pair.
  // A pair is written whenever either of its entries is, so no pair is read
  // before it is written and the matrices need no reset.
  logic [N-1:0] older [N];
  logic [N-1:0] same_bank [N];
  logic [N-1:0] new_sub_match;
  logic [N-1:0] new_bank_match;
  logic [N-1:0] new_ordered;            // same row and one of the two writes
  logic         matrix_clk;

  for (genvar k = 0; k < N; k++) begin : g_new_match
    assign new_sub_match[k] = (entry_key[k].sub == alloc_key.sub);
    assign new_bank_match[k] = (entry_key[k].sub == alloc_key.sub)
                             && (entry_key[k].group == alloc_key.group)
                             && (entry_key[k].bank == alloc_key.bank)
                             && (entry_key[k].op[1] == alloc_key.op[1]);
    assign new_ordered[k] = new_bank_match[k] && (entry_key[k].row == alloc_key.row)
                         && (entry_key[k].op[0] || alloc_key.op[0]);
  end

  mcs_clock_gate u_matrix_gate (
    .clk         (clk),
    .enable      (|alloc),
    .test_enable (scan_en),
    .gated_clk   (matrix_clk)
  );

  for (genvar i = 0; i < N; i++) begin : g_row
    assign older[i][i] = 1'b0;
    assign same_bank[i][i] = 1'b1;
    for (genvar j = i + 1; j < N; j++) begin : g_column
      logic upper_older;       // i before j
      logic lower_older;       // j before i
      logic bank_pair;

      always_ff @(posedge matrix_clk) begin
        if (alloc[i]) begin
          upper_older <= 1'b0;
          lower_older <= new_sub_match[j];
          bank_pair <= new_bank_match[j];
        end else if (alloc[j]) begin
          upper_older <= new_sub_match[i];
          lower_older <= 1'b0;
          bank_pair <= new_bank_match[i];
        end
      end

      assign older[i][j] = upper_older;
      assign older[j][i] = lower_older;
      assign same_bank[i][j] = bank_pair;
      assign same_bank[j][i] = bank_pair;
    end
  end

  // REGISTERED READY BITS
  // The rival terms of the age compare take their own copies, one per
  // group of RIVAL_GROUP entries, so that no ready flop drives a whole
  // column of the matrix through a buffer tree.
  localparam int RIVAL_GROUP = 8;
  localparam int RIVAL_COPIES = (N + RIVAL_GROUP - 1) / RIVAL_GROUP;

  logic [N-1:0] ready;          // any command
  logic [N-1:0] ready_column;
  logic [N-1:0] ready_miss;
  logic [N-1:0] rival_column [RIVAL_COPIES];
  logic [N-1:0] rival_miss [RIVAL_COPIES];

  assign any_ready = |ready;

  // PICK
  // Ready column commands go first. A column candidate competes with the
  // older column candidates of its subchannel, an ACT or PRE candidate with
  // the older ones of its kind and loses to any column candidate. A SEND in
  // this cycle takes the subchannel's slot from the winner.
  logic [1:0]   any_column;
  logic [1:0]   any_miss;
  logic [1:0]   any_write;
  logic [1:0]   any_xread;
  logic [N-1:0] win_raw;
  logic [N-1:0] win;

  for (genvar s = 0; s < 2; s++) begin : g_any
    logic [N-1:0] mask;
    assign mask = (s == 0) ? ~sub : sub;
    assign any_column[s] = |(ready_column & mask);
    assign any_miss[s] = |(ready_miss & mask);
    assign any_write[s] = |(ready_column & is_write & mask);
    assign any_xread[s] = |(ready_column & is_xread & mask);
  end

  // Both rival sums are formed and the entry's own kind selects one at the
  // end, so its ready bit does not fan out over its row.
  for (genvar i = 0; i < N; i++) begin : g_pick
    logic [N-1:0] column_rival;
    logic [N-1:0] miss_rival;
    logic         column_lost;
    logic         miss_lost;

    for (genvar j = 0; j < N; j++) begin : g_rival
      if (j == i) begin : g_self
        assign column_rival[j] = 1'b0;
        assign miss_rival[j] = 1'b0;
      end else begin : g_other
        assign column_rival[j] = rival_column[i / RIVAL_GROUP][j] && older[j][i];
        assign miss_rival[j] = rival_miss[i / RIVAL_GROUP][j] && older[j][i];
      end
    end

    assign column_lost = |column_rival;
    assign miss_lost = (|miss_rival) || any_column[sub[i]];
    assign win_raw[i] = ready_column[i] ? !column_lost : (ready_miss[i] && !miss_lost);
    assign win[i] = win_raw[i] && !send_go[sub[i]];
  end

  // WHAT WAS PICKED
  // A SEND in this cycle leaves the kind of the pick at none, so the fields
  // are taken before it, one gate earlier.
  for (genvar s = 0; s < 2; s++) begin : g_picked
    logic [N-1:0] raw_sub;

    assign pick_column[s] = any_column[s] && !send_go[s];
    assign pick_miss[s] = !any_column[s] && any_miss[s] && !send_go[s];
    assign raw_sub = win_raw & (s == 0 ? ~sub : sub);

    always_comb begin
      pick_key[s] = '0;
      pick_index[s] = '0;
      for (int i = 0; i < N; i++) begin
        pick_key[s] = pick_key[s] | (raw_sub[i] ? entry_key[i] : '0);
        pick_index[s] = pick_index[s] | (raw_sub[i] ? INDEX_BITS'(i) : '0);
      end
    end
  end

  assign issued = win & ready_column;

  // CLEARS FOR THE NEXT CYCLE
  // The bank flags catch up one cycle after a pick, so for that cycle the
  // pick itself clears the entries that it makes illegal: its bank, every
  // column command of its subchannel after a column command (tCCD_S), every
  // ACT or PRE of its subchannel after one of them (tRRD_S), and the writes
  // or XREADs when the last completion entry or read ID may have gone. The
  // last two are taken whenever a write or XREAD could have won, which is
  // early in the cycle.
  logic         write_clear;
  logic         xread_clear;
  logic [N-1:0] clear_bank;

  assign write_clear = completion_last && ((any_write[0] && !send_go[0]) || (any_write[1] && !send_go[1]));
  assign xread_clear = read_id_last && ((any_xread[0] && !send_go[0]) || (any_xread[1] && !send_go[1]));

  for (genvar i = 0; i < N; i++) begin : g_clear
    logic [N-1:0] same_bank_win;
    for (genvar j = 0; j < N; j++) begin : g_rival
      assign same_bank_win[j] = win_raw[j] && same_bank[j][i];
    end
    assign clear_bank[i] = |same_bank_win;
  end

  // CLEARS FOR THE CYCLE AFTER NEXT
  // The bank state takes a pick one cycle late, so the pick of the previous
  // cycle clears what it affects once more:
  // its bank, the column commands (tCCD_L) or ACTs (tRRD_L) of its bank
  // group, the read-write turnaround of its subchannel (tWTR_S, tRTW), and
  // the ACTs of its subchannel when tRRD_S or the tFAW window is tight.
  // The issue register holds the previous cycle's pick.
  logic [1:0]      last_valid;
  logic [1:0][5:0] last_bank;
  logic [1:0][2:0] last_group;
  logic [1:0]      last_group_column;
  logic [1:0]      last_act;
  logic [1:0]      last_act_tight;
  logic [1:0]      last_read;
  logic [1:0]      last_write;

  for (genvar s = 0; s < 2; s++) begin : g_last
    assign last_valid[s] = late_pick[s];
    assign last_bank[s] = {late_key[s].op[1], late_key[s].group, late_key[s].bank};
    assign last_group[s] = late_key[s].group;
    assign last_group_column[s] = late_class[s][CLASS_RD] || late_class[s][CLASS_WR];
    assign last_act[s] = late_act[s];
    assign last_act_tight[s] = late_act[s] && act_tight[s];
    assign last_read[s] = late_class[s][CLASS_RD];
    assign last_write[s] = late_class[s][CLASS_WR];
  end

  logic [N-1:0] again_column;
  logic [N-1:0] again_miss;

  for (genvar i = 0; i < N; i++) begin : g_again
    logic same_bank_last;
    logic same_group_last;
    logic rdimm;

    assign rdimm = !persistent[i];
    assign same_bank_last = last_valid[sub[i]]
                         && (last_bank[sub[i]] == {local_key[i].op[1], local_key[i].group, local_key[i].bank});
    assign same_group_last = rdimm && (last_group[sub[i]] == local_key[i].group);
    assign again_column[i] = same_bank_last
                          || (same_group_last && last_group_column[sub[i]])
                          || (rdimm && !is_write[i] && last_write[sub[i]])
                          || (rdimm && is_write[i] && last_read[sub[i]]);
    assign again_miss[i] = same_bank_last
                        || (same_group_last && last_act[sub[i]])
                        || last_act_tight[sub[i]];
  end

  // AGE BLOCKS, REGISTERED
  // Each entry is held back by the older entries of its subchannel:
  // - an aged RDIMM entry blocks column commands, ACTs and PREs to its bank
  // - an aged entry that has its credit, read ID or buffer slot blocks
  //   every column command of the subchannel
  // - a pending row hit blocks PREs to its bank, except those of an aged
  //   entry older than the row hit
  // A younger PRE is blocked even behind an aged entry that waits for a
  // buffer slot, because the ACT after it would be blocked anyway. Older
  // is taken from the matrix, not from the aged bits, because an entry
  // that waits long enough ages behind an aged one. The blocks are 
  // cycle or two late, which only holds a younger entry a little longer.
  logic [N-1:0] aged_rdimm;
  logic [N-1:0] aged_source;
  logic [N-1:0] hit_source;
  logic [N-1:0] resource_here;
  logic [N-1:0] age_column_block;
  logic [N-1:0] age_miss_block;

  // The sources are registered before the compare, so every block is two
  // cycles late. The loop to the ready bits does not pass through here.
  for (genvar i = 0; i < N; i++) begin : g_source
    assign resource_here[i] = resource_ok[sub[i]][entry_key[i].op];

    always_ff @(posedge clk) begin
      if (rst) begin
        aged_rdimm[i] <= 1'b0;
        aged_source[i] <= 1'b0;
        hit_source[i] <= 1'b0;
      end else begin
        aged_rdimm[i] <= entry_valid[i] && entry_aged[i] && !persistent[i];
        aged_source[i] <= entry_valid[i] && entry_aged[i] && resource_here[i];
        hit_source[i] <= entry_valid[i] && entry_row_hit[i] && !persistent[i];
      end
    end
  end

  // The pair bits of a new entry are written at its allocation edge, so its
  // miss block for the next cycle is taken from the allocation compare
  // instead. The column block needs none, because alloc_last holds the
  // entry's column commands for that cycle.
  logic alloc_miss_block;

  assign alloc_miss_block = |((new_sub_match & new_bank_match & aged_rdimm) | (new_bank_match & hit_source));

  for (genvar i = 0; i < N; i++) begin : g_age_block
    logic [N-1:0] older_column;
    logic [N-1:0] bank_column;
    logic [N-1:0] hit_column;

    for (genvar j = 0; j < N; j++) begin : g_rival
      if (j == i) begin : g_self
        assign older_column[j] = 1'b0;
        assign bank_column[j] = 1'b0;
        assign hit_column[j] = 1'b0;
      end else begin : g_other
        assign older_column[j] = older[j][i];
        assign bank_column[j] = same_bank[j][i];
        assign hit_column[j] = same_bank[j][i] && !(entry_aged[i] && older[i][j]);
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        age_column_block[i] <= 1'b0;
        age_miss_block[i] <= 1'b0;
      end else begin
        age_column_block[i] <= |(older_column & (aged_source | (bank_column & aged_rdimm)));
        if (alloc[i]) begin
          age_miss_block[i] <= alloc_miss_block;
        end else begin
          age_miss_block[i] <= |((older_column & bank_column & aged_rdimm) | (hit_column & hit_source));
        end
      end
    end
  end

  // ORDER COUNTS
  // Each entry counts the older entries that it must follow: same row, and
  // one of the two writes. A younger such entry can never issue first, so
  // the count drops by one for every matching column command issued on its
  // subchannel, taken from the issue register one cycle after the pick. The
  // count of a new entry is loaded in the cycle after its allocation from
  // the entries still valid then, and the entry waits for that cycle.
  logic [N-1:0]      alloc_last;
  logic [N-1:0]      order_vector;
  logic [5:0]        new_order_count;
  logic [N-1:0][5:0] order_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      alloc_last <= '0;
      order_vector <= '0;
    end else begin
      alloc_last <= alloc;
      order_vector <= entry_valid & new_ordered;
    end
  end

  always_comb begin
    new_order_count = '0;
    for (int k = 0; k < N; k++) begin
      new_order_count = new_order_count + 6'(entry_valid[k] && order_vector[k]);
    end
  end

  for (genvar i = 0; i < N; i++) begin : g_order
    logic follows;

    assign follows = late_column[sub[i]]
                  && (late_key[sub[i]].op[1] == entry_key[i].op[1])
                  && (late_key[sub[i]].group == entry_key[i].group)
                  && (late_key[sub[i]].bank == entry_key[i].bank)
                  && (late_key[sub[i]].row == entry_key[i].row)
                  && (late_key[sub[i]].op[0] || is_write[i]);

    always_ff @(posedge clk) begin
      if (rst) begin
        order_count[i] <= '0;
      end else if (alloc_last[i]) begin
        order_count[i] <= new_order_count;
      end else if (follows && (order_count[i] != 6'd0)) begin
        order_count[i] <= order_count[i] - 6'd1;
      end
    end
  end

  // BANK FLAGS OF EACH ENTRY
  // Each entry registers the flags of its own bank, so its ready bit reads
  // a flop instead of a 64-way select behind the key. A new entry takes
  // those of the allocated key.
  logic [5:0]   alloc_bank_index;
  logic         alloc_column_ok;
  logic         alloc_miss_ok;
  logic [N-1:0] bank_column_ok;
  logic [N-1:0] bank_miss_ok;

  assign alloc_bank_index = {alloc_key.sub, alloc_key.group, alloc_key.bank};
  assign alloc_column_ok = alloc_key.op[1]
                        || (alloc_key.op[0] ? may_write[alloc_bank_index] : may_read[alloc_bank_index]);
  assign alloc_miss_ok = may_miss[alloc_bank_index];

  // Read only while the entry is valid, so no reset
  for (genvar i = 0; i < N; i++) begin : g_bank_flags
    logic [5:0] bank_index;
    logic       column_ok;

    assign bank_index = {local_key[i].sub, local_key[i].group, local_key[i].bank};
    assign column_ok = persistent[i] || (is_write[i] ? may_write[bank_index] : may_read[bank_index]);

    always_ff @(posedge clk) begin
      if (alloc[i]) begin
        bank_column_ok[i] <= alloc_column_ok;
        bank_miss_ok[i] <= alloc_miss_ok;
      end else begin
        bank_column_ok[i] <= column_ok;
        bank_miss_ok[i] <= may_miss[bank_index];
      end
    end
  end

  // READY FOR THE NEXT CYCLE
  for (genvar i = 0; i < N; i++) begin : g_ready
    logic         column_block;
    logic         miss_block;
    logic         bus_block;
    logic         base_column;
    logic         base_miss;
    logic         keep_column;
    logic         keep_miss;
    logic         keep_any;

    assign column_block = (order_count[i] != 6'd0) || alloc_last[i];
    assign miss_block = age_miss_block[i];
    assign bus_block = age_column_block[i];

    assign base_column = entry_valid[i] && entry_row_hit[i] && bank_column_ok[i]
                      && class_ok[sub[i]][local_key[i].op]
                      && !column_block && !bus_block && !again_column[i];
    assign base_miss = entry_valid[i] && !entry_row_hit[i] && !persistent[i] && bank_miss_ok[i]
                    && miss_enable[sub[i]] && !miss_block && !again_miss[i];

    // Everything but the bank clear is known early; the clear comes last.
    assign keep_column = base_column && !pick_column[sub[i]]
                      && !(is_write[i] && write_clear) && !(is_xread[i] && xread_clear);
    assign keep_miss = base_miss && !pick_miss[sub[i]];
    assign keep_any = keep_column || keep_miss;

    always_ff @(posedge clk) begin
      if (rst || flush) begin
        ready[i] <= 1'b0;
        ready_column[i] <= 1'b0;
        ready_miss[i] <= 1'b0;
      end else begin
        ready[i] <= keep_any && !clear_bank[i];
        ready_column[i] <= keep_column && !clear_bank[i];
        ready_miss[i] <= keep_miss && !clear_bank[i];
      end
    end

    for (genvar c = 0; c < RIVAL_COPIES; c++) begin : g_copy
      always_ff @(posedge clk) begin
        if (rst || flush) begin
          rival_column[c][i] <= 1'b0;
          rival_miss[c][i] <= 1'b0;
        end else begin
          rival_column[c][i] <= keep_column && !clear_bank[i];
          rival_miss[c][i] <= keep_miss && !clear_bank[i];
        end
      end
    end
  end

endmodule
