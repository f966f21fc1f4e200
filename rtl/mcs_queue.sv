// Transaction queue: searched fields in gated flops, payload in the 64x64 macro.
module mcs_queue
  import mcs_pkg::*;
  import mcs_sched_pkg::*;
#(
  parameter int QUEUE_ENTRIES = 32
) (
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          scan_en,

  // COMMAND FIFO READ SIDE
  input  logic                          cmd_valid,
  input  logic [CMD_BITS-1:0]           cmd_data,
  input  logic [SLOT_BITS-1:0]          cmd_slot,
  output logic                          cmd_pop,

  input  logic                          accept_enable,
  input  logic                          drop_all,          // host reset: forget unissued entries
  input  logic [QUEUE_ENTRIES-1:0]      issued,            // column command picked this cycle
  input  logic [9:0]                    age_limit,

  // ROW CHANGES, ONE CYCLE AFTER THE PICK
  input  logic [1:0]                    late_act,
  input  logic [1:0]                    late_pre,
  input  logic [1:0]                    late_preab,
  input  logic [1:0][4:0]               late_bank,
  input  logic [1:0][16:0]              late_row,
  input  logic [BANKS-1:0]              bank_open,
  input  logic [BANKS-1:0][16:0]        open_row,

  // PAYLOAD READ
  input  logic                          payload_read,
  input  logic [INDEX_BITS-1:0]         payload_index,
  output logic [63:0]                   payload_data,      // the cycle after payload_read

  // ENTRY STATE
  output logic [QUEUE_ENTRIES-1:0]      entry_valid,
  output entry_key_t [QUEUE_ENTRIES-1:0] entry_key,
  output logic [QUEUE_ENTRIES-1:0]      entry_row_hit,
  output logic [QUEUE_ENTRIES-1:0]      entry_aged,
  output logic [QUEUE_ENTRIES-1:0]      alloc,             // one-hot, entry written this cycle
  output entry_key_t                    alloc_key,
  output logic [7:0]                    used
);

  localparam int N = QUEUE_ENTRIES;

  // INPUT REGISTER
  // The command is taken from the FIFO into a register and allocated from
  // there, so the compares against every entry start at a register.
  logic                 held_valid;
  logic [CMD_BITS-1:0]  held_data;
  logic [SLOT_BITS-1:0] held_slot;
  logic                 take;

  assign cmd_pop = cmd_valid && !drop_all && (!held_valid || take);

  always_ff @(posedge clk) begin
    if (rst || drop_all) begin
      held_valid <= 1'b0;
    end else if (cmd_pop) begin
      held_valid <= 1'b1;
    end else if (take) begin
      held_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (cmd_pop) begin
      held_data <= cmd_data;
      held_slot <= cmd_slot;
    end
  end

  // NEW COMMAND
  entry_key_t new_key;
  logic       new_persistent;

  assign new_key.sub = held_data[CMD_SUBCHANNEL_BIT];
  assign new_key.group = held_data[CMD_GROUP_LSB +: 3];
  assign new_key.bank = held_data[CMD_BANK_LSB +: 2];
  assign new_key.row = held_data[CMD_ROW_LSB +: ROW_BITS];
  assign new_key.op = held_data[CMD_OP_LSB +: 2];
  assign new_persistent = new_key.op[1];
  assign alloc_key = new_key;

  // FREE ENTRY
  // An entry issued in the previous cycle is still being read from the
  // payload macro, so it is not written again until the cycle after.
  logic [N-1:0]          issued_last;
  logic [N-1:0]          free_entries;
  logic [N-1:0]          first_free;
  logic [INDEX_BITS-1:0] first_free_index;
  logic                  any_free;

  assign free_entries = ~entry_valid & ~issued_last;
  assign any_free = |free_entries;

  always_comb begin
    first_free = '0;
    first_free_index = '0;
    for (int i = N - 1; i >= 0; i--) begin
      if (free_entries[i]) begin
        first_free = '0;
        first_free[i] = 1'b1;
        first_free_index = INDEX_BITS'(i);
      end
    end
  end

  assign take = held_valid && accept_enable && !drop_all && any_free;
  assign alloc = take ? first_free : '0;

  // ROW HIT OF A NEW ENTRY
  // The open row is written one cycle after its ACT, so a change in flight
  // is taken from the late inputs instead.
  logic [5:0] new_bank_index;
  logic       new_row_hit;

  assign new_bank_index = {new_key.sub, new_key.group, new_key.bank};

  always_comb begin
    new_row_hit = bank_open[new_bank_index] && (open_row[new_bank_index] == new_key.row);
    if (late_preab[new_key.sub]) begin
      new_row_hit = 1'b0;
    end
    if (late_pre[new_key.sub] && (late_bank[new_key.sub] == new_bank_index[4:0])) begin
      new_row_hit = 1'b0;
    end
    if (late_act[new_key.sub] && (late_bank[new_key.sub] == new_bank_index[4:0])) begin
      new_row_hit = (late_row[new_key.sub] == new_key.row);
    end
    if (new_persistent) begin
      new_row_hit = 1'b1;
    end
  end

  // VALID BITS
  always_ff @(posedge clk) begin
    if (rst || drop_all) begin
      entry_valid <= '0;
      issued_last <= '0;
    end else begin
      entry_valid <= (entry_valid & ~issued) | alloc;
      issued_last <= issued;
    end
  end

  // AGE
  // Each entry keeps the time at which it becomes aged, so the cycle count
  // is one shared counter and a compare for equality per entry.
  logic [9:0] now;
  logic [9:0] new_deadline;

  assign new_deadline = now + age_limit;

  always_ff @(posedge clk) begin
    if (rst) begin
      now <= '0;
    end else begin
      now <= now + 10'd1;
    end
  end

  // SEARCHED FIELDS, ONE GATED CLOCK PER ENTRY
  for (genvar i = 0; i < N; i++) begin : g_entry
    logic       gated_clk;
    entry_key_t key;
    logic [9:0] deadline;

    // Fields of an entry are read only while it is valid, so they need no reset.
    mcs_clock_gate u_gate (
      .clk         (clk),
      .enable      (alloc[i]),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      key <= new_key;
      deadline <= new_deadline;
    end

    assign entry_key[i] = key;

    always_ff @(posedge clk) begin
      if (rst) begin
        entry_aged[i] <= 1'b0;
      end else if (alloc[i]) begin
        entry_aged[i] <= (age_limit == 10'd0);
      end else if (entry_valid[i] && (now == deadline)) begin
        entry_aged[i] <= 1'b1;
      end
    end
  end

  // ROW-HIT BITS
  for (genvar i = 0; i < N; i++) begin : g_row_hit
    logic        persistent;
    logic [4:0]  bank_index;
    logic        sub;
    logic        act;
    logic        pre;
    logic        preab;
    logic [4:0]  bank;
    logic [16:0] row;

    assign persistent = entry_key[i].op[1];
    assign bank_index = {entry_key[i].group, entry_key[i].bank};
    assign sub = entry_key[i].sub;
    assign act = late_act[sub];
    assign pre = late_pre[sub];
    assign preab = late_preab[sub];
    assign bank = late_bank[sub];
    assign row = late_row[sub];

    always_ff @(posedge clk) begin
      if (rst) begin
        entry_row_hit[i] <= 1'b0;
      end else if (alloc[i]) begin
        entry_row_hit[i] <= new_row_hit;
      end else if (!persistent) begin
        if (act && (bank == bank_index)) begin
          entry_row_hit[i] <= (row == entry_key[i].row);
        end else if ((pre && (bank == bank_index)) || preab) begin
          entry_row_hit[i] <= 1'b0;
        end
      end
    end
  end

  // USED COUNT
  logic [7:0] valid_count;

  always_comb begin
    valid_count = '0;
    for (int i = 0; i < N; i++) begin
      valid_count = valid_count + 8'(entry_valid[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      used <= '0;
    end else begin
      used <= valid_count;
    end
  end

  // PAYLOAD MACRO
  logic [63:0] payload_write_data;

  assign payload_write_data = {32'd0,
                               held_data[CMD_OP_LSB +: 2],
                               held_slot,
                               held_data[CMD_COLUMN_LSB +: COLUMN_BITS],
                               held_data[CMD_TAG_LSB +: TAG_BITS]};

  mcs_sram_64x64 u_payload (
    .clk        (clk),
    .write_en   (take),
    .write_addr (first_free_index),
    .write_data (payload_write_data),
    .read_en    (payload_read),
    .read_addr  (payload_index),
    .read_data  (payload_data)
  );

endmodule
