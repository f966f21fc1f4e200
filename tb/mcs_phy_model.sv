// PHY read path of one subchannel: bus resolution and a fixed delay from rddata_en to rddata_valid.
`timescale 1ns/1ps
module mcs_phy_model #(
  parameter int DELAY = 3
) (
  input  logic          ck_ctl,
  input  int            cycle,
  input  logic          rdimm_drive,
  input  logic          rdimm_preamble,
  input  logic [319:0]  rdimm_data,
  input  logic          persistent_drive,
  input  logic          persistent_preamble,
  input  logic [319:0]  persistent_data,
  input  logic [4:0]    persistent_read_id,
  input  logic          wrdata_en,
  input  logic          rddata_en,
  output logic [319:0]  rddata,
  output logic          rddata_valid,
  output logic [4:0]    rddata_rid
);

  // HISTORY OF THE LAST CYCLES
  logic         read_enable [int];
  logic         write_enable [int];
  logic [3:0]   drivers [int];
  logic [319:0] rdimm_history [int];
  logic [319:0] persistent_history [int];
  logic [4:0]   id_history [int];
  logic [324:0] output_plan [int];
  int           collisions;
  bit           trace;

  initial begin
    rddata = 'x;
    rddata_valid = 0;
    rddata_rid = 'x;
    collisions = 0;
    trace = $test$plusargs("trace");
  end

  always @(posedge ck_ctl) begin
    int previous;
    logic rdimm_clean;
    logic persistent_clean;
    logic write_near;
    read_enable[cycle] = rddata_en === 1'b1;
    write_enable[cycle] = wrdata_en === 1'b1;
    drivers[cycle] = {rdimm_drive, rdimm_preamble, persistent_drive, persistent_preamble};
    rdimm_history[cycle] = rdimm_data;
    persistent_history[cycle] = persistent_data;
    id_history[cycle] = persistent_read_id;

    // The previous cycle is resolved now, because a write preamble is seen one cycle late.
    previous = cycle - 1;
    if (read_enable.exists(previous) && read_enable[previous]) begin
      write_near = write_enable[previous] || write_enable[cycle] || (write_enable.exists(previous - 1) && write_enable[previous - 1]);
      rdimm_clean = drivers[previous][3] && !drivers[previous][1] && !drivers[previous][0] && !write_near;
      persistent_clean = drivers[previous][1] && !drivers[previous][3] && !drivers[previous][2] && !write_near;
      if (rdimm_clean) output_plan[previous + DELAY] = {5'd0, rdimm_history[previous]};
      else if (persistent_clean) output_plan[previous + DELAY] = {id_history[previous], persistent_history[previous]};
      else begin
        output_plan[previous + DELAY] = 'x;
        collisions++;
      end
    end
    if (read_enable.exists(previous - 2)) begin
      read_enable.delete(previous - 2);
      write_enable.delete(previous - 2);
      drivers.delete(previous - 2);
      rdimm_history.delete(previous - 2);
      persistent_history.delete(previous - 2);
      id_history.delete(previous - 2);
    end
  end

  // DATA TO THE BLOCK
  always @(negedge ck_ctl) begin
    if (output_plan.exists(cycle)) begin
      if (trace) $display("PHY %m cycle %0d: rddata_valid, data %h id %0d", cycle, output_plan[cycle][63:0], output_plan[cycle][324:320]);
      rddata_valid <= 1;
      rddata <= output_plan[cycle][319:0];
      rddata_rid <= output_plan[cycle][324:320];
      output_plan.delete(cycle);
    end
    else begin
      rddata_valid <= 0;
      rddata <= 'x;
      rddata_rid <= 'x;
    end
  end

endmodule
