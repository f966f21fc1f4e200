// Open rows, DDR5 timing counters, registered bank flags and refresh of both subchannels.
module mcs_bank_state
  import mcs_pkg::*;
  import mcs_sched_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,
  input  timing_t                 timing,
  input  logic                    refresh_enable,

  output logic [1:0]              act_tight,        // after the ACT now issued, none in the next cycle

  // COMMANDS ISSUED IN THE PREVIOUS CYCLE
  input  logic [1:0]              late_act,
  input  logic [1:0]              late_pre,
  input  logic [1:0]              late_preab,
  input  logic [1:0]              late_read,
  input  logic [1:0]              late_write,
  input  logic [1:0][4:0]         late_bank,
  input  logic [1:0][16:0]        late_row,

  // FLAGS FOR THE CYCLE AFTER NEXT, REGISTERED BY EACH QUEUE ENTRY
  output logic [BANKS-1:0]        may_miss,
  output logic [BANKS-1:0]        may_read,
  output logic [BANKS-1:0]        may_write,
  output logic [BANKS-1:0]        bank_open,
  output logic [BANKS-1:0][16:0]  open_row,

  // REFRESH
  output logic [1:0]              refresh_block,    // no other command of the subchannel
  output logic [1:0]              refresh_preab,    // PREab in this cycle
  output logic [1:0]              refresh_refab     // REFab in this cycle
);

  // COUNTER HELPERS
  function automatic logic [6:0] count_down(input logic [6:0] value);
    return (value == 7'd0) ? 7'd0 : value - 7'd1;
  endfunction

  function automatic logic [6:0] wait_after(input logic [6:0] gap);
    return (gap == 7'd0) ? 7'd0 : gap - 7'd1;
  endfunction

  function automatic logic [6:0] larger(input logic [6:0] a, input logic [6:0] b);
    return (a > b) ? a : b;
  endfunction

  // A counter holds the cycles left until its command may issue. It is
  // reloaded by the command issued in the previous cycle, and the flags are
  // taken from its next value: a flag tells that the command may issue in the
  // cycle after next. The picker registers them and clears what a pick
  // affects for the two cycles before the flags catch up, so the bank state
  // stays out of the pick loop.
  function automatic logic free_soon(input logic [6:0] value);
    return (value <= 7'd1);
  endfunction

  // TIMING VALUES
  logic [6:0] gap_rcd;
  logic [6:0] gap_rp;
  logic [6:0] gap_ras;
  logic [6:0] gap_rtp;
  logic [6:0] gap_wr;
  logic [6:0] gap_ccd_l;
  logic [6:0] gap_ccd_l_wr;
  logic [6:0] gap_rrd_s;
  logic [6:0] gap_rrd_l;
  logic [6:0] gap_faw;
  logic [6:0] gap_wtr_s;
  logic [6:0] gap_wtr_l;
  logic [6:0] gap_rtw;

  // Registered here, so that the counters start from local flops
  always_ff @(posedge clk) begin
    if (rst) begin
      gap_rcd <= '0;
      gap_rp <= '0;
      gap_ras <= '0;
      gap_rtp <= '0;
      gap_wr <= '0;
      gap_ccd_l <= '0;
      gap_ccd_l_wr <= '0;
      gap_rrd_s <= '0;
      gap_rrd_l <= '0;
      gap_faw <= '0;
      gap_wtr_s <= '0;
      gap_wtr_l <= '0;
      gap_rtw <= '0;
    end else begin
      gap_rcd <= 7'(timing.t_rcd);
      gap_rp <= 7'(timing.t_rp);
      gap_ras <= timing.t_ras;
      gap_rtp <= 7'(timing.t_rtp);
      gap_wr <= 7'(timing.t_wr);
      gap_ccd_l <= 7'(timing.t_ccd_l);
      gap_ccd_l_wr <= 7'(timing.t_ccd_l_wr);
      gap_rrd_s <= 7'(timing.t_rrd_s);
      gap_rrd_l <= 7'(timing.t_rrd_l);
      gap_faw <= 7'(timing.t_faw);
      gap_wtr_s <= 7'(timing.t_wtr_s);
      gap_wtr_l <= 7'(timing.t_wtr_l);
      gap_rtw <= 7'(timing.t_rtw);
    end
  end

  // A reload of gap g gives a count of g-1, free in the cycle after next if
  // g is two or less. The larger of two counts is free when both are.
  logic short_rcd;
  logic short_rp;
  logic short_ras;
  logic short_rtp;
  logic short_wr;
  logic short_ccd_l;
  logic short_ccd_l_wr;
  logic short_rrd_s;
  logic short_rrd_l;
  logic short_faw;
  logic short_wtr_s;
  logic short_wtr_l;
  logic short_rtw;

  always_ff @(posedge clk) begin
    if (rst) begin
      short_rcd <= 1'b1;
      short_rp <= 1'b1;
      short_ras <= 1'b1;
      short_rtp <= 1'b1;
      short_wr <= 1'b1;
      short_ccd_l <= 1'b1;
      short_ccd_l_wr <= 1'b1;
      short_rrd_s <= 1'b1;
      short_rrd_l <= 1'b1;
      short_faw <= 1'b1;
      short_wtr_s <= 1'b1;
      short_wtr_l <= 1'b1;
      short_rtw <= 1'b1;
    end else begin
      short_rcd <= (timing.t_rcd <= 6'd2);
      short_rp <= (timing.t_rp <= 6'd2);
      short_ras <= (timing.t_ras <= 7'd2);
      short_rtp <= (timing.t_rtp <= 6'd2);
      short_wr <= (timing.t_wr <= 6'd2);
      short_ccd_l <= (timing.t_ccd_l <= 5'd2);
      short_ccd_l_wr <= (timing.t_ccd_l_wr <= 5'd2);
      short_rrd_s <= (timing.t_rrd_s <= 4'd2);
      short_rrd_l <= (timing.t_rrd_l <= 5'd2);
      short_faw <= (timing.t_faw <= 6'd2);
      short_wtr_s <= (timing.t_wtr_s <= 6'd2);
      short_wtr_l <= (timing.t_wtr_l <= 6'd2);
      short_rtw <= (timing.t_rtw <= 5'd2);
    end
  end

  function automatic logic near(input logic [6:0] value);
    return (value <= 7'd2);
  endfunction

  // SUBCHANNEL COUNTERS
  logic [1:0][6:0]      read_sub_count;     // tWTR_S
  logic [1:0][6:0]      write_sub_count;    // tRTW
  logic [1:0][6:0]      act_sub_count;      // tRRD_S
  logic [1:0][3:0][6:0] faw_count;          // one per ACT in the window
  logic [1:0]           read_sub_free_next;
  logic [1:0]           write_sub_free_next;
  logic [1:0]           act_sub_free_next;

  for (genvar s = 0; s < 2; s++) begin : g_sub
    logic [6:0]      read_next;
    logic [6:0]      write_next;
    logic [6:0]      act_next;
    logic [3:0][6:0] faw_next;
    logic [2:0]      faw_zero;
    logic [3:0]      faw_load;
    logic [3:0]      faw_soon;
    logic [2:0]      faw_soon_count;
    logic [2:0]      faw_free_count;

    // One source each, so a new load is never shorter than what is left.
    assign read_next = late_write[s] ? wait_after(gap_wtr_s) : count_down(read_sub_count[s]);
    assign write_next = late_read[s] ? wait_after(gap_rtw) : count_down(write_sub_count[s]);
    assign act_next = late_act[s] ? wait_after(gap_rrd_s) : count_down(act_sub_count[s]);

    always_comb begin
      for (int k = 0; k < 3; k++) begin
        faw_zero[k] = (faw_count[s][k] == 7'd0);
      end
      faw_load = '0;
      if (faw_zero[0]) begin
        faw_load[0] = late_act[s];
      end else if (faw_zero[1]) begin
        faw_load[1] = late_act[s];
      end else if (faw_zero[2]) begin
        faw_load[2] = late_act[s];
      end else begin
        faw_load[3] = late_act[s];
      end
      for (int k = 0; k < 4; k++) begin
        faw_next[k] = faw_load[k] ? wait_after(gap_faw) : count_down(faw_count[s][k]);
        faw_soon[k] = faw_load[k] ? short_faw : near(faw_count[s][k]);
      end
      faw_soon_count = 3'(faw_soon[0]) + 3'(faw_soon[1]) + 3'(faw_soon[2]) + 3'(faw_soon[3]);
    end

    assign read_sub_free_next[s] = late_write[s] ? short_wtr_s : near(read_sub_count[s]);
    assign write_sub_free_next[s] = late_read[s] ? short_rtw : near(write_sub_count[s]);
    assign act_sub_free_next[s] = (late_act[s] ? short_rrd_s : near(act_sub_count[s])) && (faw_soon_count != 3'd0);

    // The ACT in the issue register is not in the counts yet and takes one
    // of the window slots free in the next cycle. tRRD_S may be set above
    // two cycles.
    always_comb begin
      faw_free_count = '0;
      for (int k = 0; k < 4; k++) begin
        faw_free_count = faw_free_count + 3'(free_soon(faw_count[s][k]));
      end
    end

    assign act_tight[s] = (faw_free_count <= 3'd1) || (gap_rrd_s > 7'd2);

    always_ff @(posedge clk) begin
      if (rst) begin
        read_sub_count[s] <= '0;
        write_sub_count[s] <= '0;
        act_sub_count[s] <= '0;
        faw_count[s] <= '0;
      end else begin
        read_sub_count[s] <= read_next;
        write_sub_count[s] <= write_next;
        act_sub_count[s] <= act_next;
        faw_count[s] <= faw_next;
      end
    end
  end

  // BANK-GROUP COUNTERS
  logic [GROUP_SLOTS-1:0][6:0] read_group_count;    // tCCD_L after RD, tWTR_L after WR
  logic [GROUP_SLOTS-1:0][6:0] write_group_count;   // tCCD_L_WR after WR
  logic [GROUP_SLOTS-1:0][6:0] act_group_count;     // tRRD_L
  logic [GROUP_SLOTS-1:0][6:0] read_group_next;
  logic [GROUP_SLOTS-1:0][6:0] write_group_next;
  logic [GROUP_SLOTS-1:0][6:0] act_group_next;
  logic [GROUP_SLOTS-1:0]      read_group_free;
  logic [GROUP_SLOTS-1:0]      write_group_free;
  logic [GROUP_SLOTS-1:0]      act_group_free;

  for (genvar g = 0; g < GROUP_SLOTS; g++) begin : g_group
    localparam int S = g / 8;
    logic       here;
    logic [6:0] read_count_down;

    assign here = (late_bank[S][4:2] == 3'(g % 8));
    assign read_count_down = count_down(read_group_count[g]);
    assign read_group_next[g] = (here && late_write[S]) ? larger(read_count_down, wait_after(gap_wtr_l))
                              : ((here && late_read[S]) ? wait_after(gap_ccd_l) : read_count_down);
    assign write_group_next[g] = (here && late_write[S]) ? wait_after(gap_ccd_l_wr)
                                                         : count_down(write_group_count[g]);
    assign act_group_next[g] = (here && late_act[S]) ? wait_after(gap_rrd_l) : count_down(act_group_count[g]);
    assign read_group_free[g] = (here && late_write[S]) ? (near(read_group_count[g]) && short_wtr_l)
                              : ((here && late_read[S]) ? short_ccd_l : near(read_group_count[g]));
    assign write_group_free[g] = (here && late_write[S]) ? short_ccd_l_wr : near(write_group_count[g]);
    assign act_group_free[g] = (here && late_act[S]) ? short_rrd_l : near(act_group_count[g]);

    always_ff @(posedge clk) begin
      if (rst) begin
        read_group_count[g] <= '0;
        write_group_count[g] <= '0;
        act_group_count[g] <= '0;
      end else begin
        read_group_count[g] <= read_group_next[g];
        write_group_count[g] <= write_group_next[g];
        act_group_count[g] <= act_group_next[g];
      end
    end
  end

  // BANK COUNTERS AND FLAGS
  // One counter serves both ACT and column commands: a closed bank counts
  // tRP to its ACT and an open one tRCD to its first column command. The
  // flags are not registered here. Each queue entry keeps its own bank's
  // flags in flops, so no 64-way select lies between them and its ready bits.
  logic [BANKS-1:0][6:0] bank_count;
  logic [BANKS-1:0][6:0] pre_count;         // tRAS, tRTP, tWR
  logic [BANKS-1:0]      pre_zero;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    localparam int S = b / 32;
    localparam int G = b / 4;
    logic        here;
    logic        open_next;
    logic [6:0]  bank_next;
    logic [6:0]  pre_next;
    logic [6:0]  pre_count_down;
    logic        bank_free;
    logic        pre_free;
    logic        row_clk;
    logic [16:0] row;

    assign here = (late_bank[S] == 5'(b % 32));
    assign pre_count_down = count_down(pre_count[b]);
    assign pre_zero[b] = (pre_count[b] == 7'd0);

    always_comb begin
      open_next = bank_open[b];
      bank_next = count_down(bank_count[b]);
      pre_next = pre_count_down;
      if (late_preab[S] || (here && late_pre[S])) begin
        open_next = 1'b0;
        bank_next = wait_after(gap_rp);
      end
      if (here && late_act[S]) begin
        open_next = 1'b1;
        bank_next = wait_after(gap_rcd);
        // The bank was precharged before its ACT, so the count is at zero.
        pre_next = wait_after(gap_ras);
      end
      // tRTP or tWR can end before the tRAS of the ACT
      if (here && late_read[S]) begin
        pre_next = larger(pre_count_down, wait_after(gap_rtp));
      end
      if (here && late_write[S]) begin
        pre_next = larger(pre_count_down, wait_after(gap_wr));
      end
    end

    always_comb begin
      bank_free = near(bank_count[b]);
      pre_free = near(pre_count[b]);
      if (late_preab[S] || (here && late_pre[S])) begin
        bank_free = short_rp;
      end
      if (here && late_act[S]) begin
        bank_free = short_rcd;
        pre_free = short_ras;
      end
      if (here && late_read[S]) begin
        pre_free = near(pre_count[b]) && short_rtp;
      end
      if (here && late_write[S]) begin
        pre_free = near(pre_count[b]) && short_wr;
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        bank_count[b] <= '0;
        pre_count[b] <= '0;
        bank_open[b] <= 1'b0;
      end else begin
        bank_count[b] <= bank_next;
        pre_count[b] <= pre_next;
        bank_open[b] <= open_next;
      end
    end

    assign may_miss[b] = open_next ? pre_free : (bank_free && act_group_free[G] && act_sub_free_next[S]);
    assign may_read[b] = open_next && bank_free && read_group_free[G] && read_sub_free_next[S];
    assign may_write[b] = open_next && bank_free && write_group_free[G] && write_sub_free_next[S];

    // Open row, written with the ACT
    mcs_clock_gate u_row_gate (
      .clk         (clk),
      .enable      (here && late_act[S]),
      .test_enable (scan_en),
      .gated_clk   (row_clk)
    );

    // Read only while the bank is open
    always_ff @(posedge row_clk) begin
      row <= late_row[S];
    end

    assign open_row[b] = row;
  end

  // REFRESH, PREab THEN REFab, PER SUBCHANNEL
  typedef enum logic [2:0] {
    REFRESH_IDLE,
    REFRESH_DRAIN,
    REFRESH_SETTLE,
    REFRESH_PRECHARGE,
    REFRESH_WAIT_RP,
    REFRESH_WAIT_RFC
  } refresh_state_t;

  for (genvar s = 0; s < 2; s++) begin : g_refresh
    refresh_state_t state;
    logic [15:0]    interval_count;
    logic           due;
    logic [9:0]     wait_count;
    logic           all_closable;

    assign all_closable = &(~bank_open[s*32 +: 32] | pre_zero[s*32 +: 32]);
    assign refresh_block[s] = (state != REFRESH_IDLE);
    assign refresh_preab[s] = (state == REFRESH_PRECHARGE) && all_closable;
    assign refresh_refab[s] = (state == REFRESH_WAIT_RP) && (wait_count == 10'd0);

    always_ff @(posedge clk) begin
      if (rst) begin
        state <= REFRESH_IDLE;
        interval_count <= '0;
        due <= 1'b0;
        wait_count <= '0;
      end else begin
        // Interval
        if (!refresh_enable) begin
          interval_count <= timing.t_refi;
          due <= 1'b0;
        end else if (interval_count == 16'd0) begin
          interval_count <= timing.t_refi;
          due <= 1'b1;
        end else begin
          interval_count <= interval_count - 16'd1;
          if (state == REFRESH_DRAIN) begin
            due <= 1'b0;
          end
        end

        // Sequence
        case (state)
          REFRESH_IDLE: begin
            if (due && refresh_enable) begin
              state <= REFRESH_DRAIN;
            end
          end
          // The picker sees the block from the next cycle on, and the
          // counters take the last pick one cycle after that.
          REFRESH_DRAIN: begin
            state <= REFRESH_SETTLE;
          end
          REFRESH_SETTLE: begin
            state <= REFRESH_PRECHARGE;
          end
          REFRESH_PRECHARGE: begin
            if (all_closable) begin
              state <= REFRESH_WAIT_RP;
              wait_count <= 10'(wait_after(gap_rp));
            end
          end
          REFRESH_WAIT_RP: begin
            if (wait_count == 10'd0) begin
              state <= REFRESH_WAIT_RFC;
              wait_count <= (timing.t_rfc > 10'd2) ? timing.t_rfc - 10'd2 : 10'd0;
            end else begin
              wait_count <= wait_count - 10'd1;
            end
          end
          REFRESH_WAIT_RFC: begin
            if (wait_count == 10'd0) begin
              state <= REFRESH_IDLE;
            end else begin
              wait_count <= wait_count - 10'd1;
            end
          end
          default: begin
            state <= REFRESH_IDLE;
          end
        endcase
      end
    end
  end

endmodule
