// Reference behaviour of the channel scheduler at its host port.
`timescale 1ns/1ps
package mcs_model_pkg;

  import mcs_tb_pkg::*;

  class mcs_reference_model;

    // EXPECTED CONTENTS OF A LINE
    localparam int INITIAL = -1;
    localparam int UNKNOWN = -2;

    typedef struct {
      logic [1:0]  op;
      logic [31:0] key;
      int          index;          // write: its line number; read: the line number it must return
      realtime     accepted;
      bit          landed;
      realtime     completed;
      bit          done;
    } entry_t;

    typedef struct {
      int       index;
      logic [15:0] tag;
      bit       voided;
      realtime  voided_at;
    } pending_t;

    entry_t      outstanding [logic [15:0]];
    entry_t      completed_writes [logic [15:0]];
    int          memory [logic [31:0]];
    logic [639:0] lines [int];
    pending_t    pending [logic [31:0]][$];
    int          lines_received;
    int          writes_accepted;
    int          errors;
    int          commands_accepted;
    int          completions_taken;
    int          reads_checked;
    int          writes_landed;
    int          voided;
    realtime     landing_grace;

    function new();
      lines_received = 0;
      writes_accepted = 0;
      errors = 0;
      commands_accepted = 0;
      completions_taken = 0;
      reads_checked = 0;
      writes_landed = 0;
      voided = 0;
      landing_grace = 0;
    endfunction

    function void fail(input string message);
      errors++;
      $error("SCOREBOARD %0t: %s", $realtime, message);
    endfunction

    function bit is_write(input logic [1:0] op);
      return op == OP_WR || op == OP_XWRITE;
    endfunction

    // HOST TRANSFERS
    function void accept_command(input logic [63:0] word);
      entry_t entry;
      logic [15:0] tag;
      tag = word[63:48];
      commands_accepted++;
      if (word[7:2] != 0 || word[47:38] != 0) fail($sformatf("bench sent a command with reserved bits set: %h", word));
      if (tag == RESET_TAG) fail("bench used the reserved tag");
      if (outstanding.exists(tag)) fail($sformatf("bench reused outstanding tag %h", tag));
      entry.op = word[1:0];
      entry.key = command_key(word);
      entry.accepted = $realtime;
      entry.landed = 0;
      entry.completed = 0;
      entry.done = 0;
      if (is_write(entry.op)) begin
        pending_t write;
        entry.index = writes_accepted;
        writes_accepted++;
        memory[entry.key] = entry.index;
        write.index = entry.index;
        write.tag = tag;
        write.voided = 0;
        write.voided_at = 0;
        pending[entry.key].push_back(write);
      end
      else begin
        entry.index = memory.exists(entry.key) ? memory[entry.key] : INITIAL;
      end
      if (completed_writes.exists(tag)) completed_writes.delete(tag);
      outstanding[tag] = entry;
    endfunction

    function void accept_line(input logic [639:0] line);
      lines[lines_received] = line;
      lines_received++;
    endfunction

    // EXPECTED DATA OF A READ
    function void check_read_line(input logic [15:0] tag, input logic [1:0] op, input logic [639:0] line);
      entry_t entry;
      logic [639:0] expected;
      if (!outstanding.exists(tag)) begin
        fail($sformatf("read line presented for tag %h, which is not outstanding", tag));
        return;
      end
      entry = outstanding[tag];
      if (entry.op != op) fail($sformatf("read line for tag %h carries op %0d, command was op %0d", tag, op, entry.op));
      if (is_write(entry.op)) begin
        fail($sformatf("read line presented with a write's tag %h", tag));
        return;
      end
      reads_checked++;
      if (entry.index == UNKNOWN) return;
      if (entry.index == INITIAL) begin
        expected = initial_line(entry.key);
      end
      else if (lines.exists(entry.index)) begin
        expected = lines[entry.index];
      end
      else begin
        fail($sformatf("read tag %h returned before the line of the write it depends on arrived", tag));
        return;
      end
      if (line !== expected) begin
        fail($sformatf("read tag %h key %h returned wrong data: got %h expected %h", tag, entry.key, line[63:0], expected[63:0]));
      end
    endfunction

    // COMPLETIONS
    function void complete(input logic [31:0] completion);
      logic [15:0] tag;
      entry_t entry;
      tag = completion[15:0];
      completions_taken++;
      if (completion[31:20] != 0) fail($sformatf("completion %h has reserved bits set", completion));
      if (completion[19:18] != 0) begin
        fail($sformatf("completion %h has status %0d for an ordinary tag", completion, completion[19:18]));
      end
      if (!outstanding.exists(tag)) begin
        fail($sformatf("completion for tag %h, which is not outstanding (lost, duplicate or stale)", tag));
        return;
      end
      entry = outstanding[tag];
      if (entry.op != completion[17:16]) begin
        fail($sformatf("completion for tag %h carries op %0d, command was op %0d", tag, completion[17:16], entry.op));
      end
      if (is_write(entry.op)) begin
        if (!entry.landed) begin
          entry.completed = $realtime;
          entry.done = 1;
          completed_writes[tag] = entry;
        end
      end
      outstanding.delete(tag);
    endfunction

    // Every tag outstanding at the channel-reset completion is void, and lines that its writes may have reached are unknown.
    function void void_all();
      foreach (outstanding[tag]) begin
        entry_t entry;
        entry = outstanding[tag];
        voided++;
        if (is_write(entry.op)) begin
          memory[entry.key] = UNKNOWN;
          for (int position = 0; position < pending[entry.key].size(); position++) begin
            if (pending[entry.key][position].tag == tag && !pending[entry.key][position].voided) begin
              pending[entry.key][position].voided = 1;
              pending[entry.key][position].voided_at = $realtime;
            end
          end
        end
      end
      outstanding.delete();
    endfunction

    function void channel_reset();
      void_all();
    endfunction

    // A host reset restarts the pairing of lines and write commands.
    function void host_reset();
      int next;
      void_all();
      next = (lines_received > writes_accepted) ? lines_received : writes_accepted;
      lines_received = next;
      writes_accepted = next;
    endfunction

    // DATA LEAVING ON DFI
    function void write_landed(input logic [31:0] key, input logic [639:0] line, input realtime first_cycle);
      int match;
      if (!pending.exists(key) || pending[key].size() == 0) begin
        fail($sformatf("write of key %h reached the DIMM with no write outstanding to it", key));
        return;
      end
      match = -1;
      for (int position = 0; position < pending[key].size(); position++) begin
        if (match < 0 && lines.exists(pending[key][position].index) && lines[pending[key][position].index] === line) begin
          match = position;
        end
      end
      if (match < 0) begin
        fail($sformatf("write to key %h carried data %h that belongs to none of its writes (line shifted or corrupt)", key, line[63:0]));
        return;
      end
      for (int position = 0; position < match; position++) begin
        if (!pending[key][position].voided) begin
          fail($sformatf("write tag %h to key %h was overtaken by a younger write", pending[key][position].tag, key));
        end
      end
      if (pending[key][match].voided && landing_grace < first_cycle) begin
        fail($sformatf("write tag %h to key %h reached the DIMM after its reset had voided it", pending[key][match].tag, key));
      end
      if (!pending[key][match].voided) begin
        logic [15:0] tag;
        tag = pending[key][match].tag;
        writes_landed++;
        if (outstanding.exists(tag) && outstanding[tag].index == pending[key][match].index) begin
          outstanding[tag].landed = 1;
        end
        else if (completed_writes.exists(tag) && completed_writes[tag].index == pending[key][match].index) begin
          if (completed_writes[tag].completed < first_cycle) begin
            fail($sformatf("write tag %h completed at %0t, before its data left on DFI at %0t", tag, completed_writes[tag].completed, first_cycle));
          end
          completed_writes.delete(tag);
        end
      end
      for (int position = 0; position <= match; position++) void'(pending[key].pop_front());
    endfunction

    // END OF RUN
    function int unfinished();
      return outstanding.size();
    endfunction

    function void final_check();
      int waiting;
      if (outstanding.size() != 0) begin
        foreach (outstanding[tag]) begin
          fail($sformatf("tag %h (op %0d) never completed", tag, outstanding[tag].op));
          break;
        end
        fail($sformatf("%0d commands never completed", outstanding.size()));
      end
      foreach (completed_writes[tag]) begin
        fail($sformatf("write tag %h completed but its data never reached the DIMM", tag));
        break;
      end
      waiting = 0;
      foreach (pending[key]) begin
        for (int position = 0; position < pending[key].size(); position++) begin
          if (!pending[key][position].voided) waiting++;
        end
      end
      if (waiting != 0) fail($sformatf("%0d writes never reached the DIMM", waiting));
    endfunction

  endclass

endpackage
