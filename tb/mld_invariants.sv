module mld_regs_invariants (
  input logic        clk,
  input logic        rst_n,
  input logic        coef_read,
  input logic [11:2] access_addr,
  input logic        access_write,
  input logic [31:0] access_wdata,
  input logic        status_write_q,
  input logic        busy,
  input logic        status_done,
  input logic        saturation,
  input logic        status_saturated
);

  logic saturation_unseen;
  logic clear_met_set = 1'b0;

  // the coefficient macro is read for the register port on a coefficient read only
  coefficient_port_read: assert property (@(posedge clk)
    coef_read |-> access_addr[11:10] == 2'b10 && !access_write)
    else $error("coefficient macro read for an access to %h (write %0d)", {access_addr, 2'b00}, access_write);

  // saturation events of the swath not yet seen in STATUS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      saturation_unseen <= 1'b0;
    end
    else if (saturation) begin
      saturation_unseen <= 1'b1;
    end
    else if (status_saturated) begin
      saturation_unseen <= 1'b0;
    end
  end

  saturated_set_wins: assert property (@(posedge clk) disable iff (!rst_n)
    saturation && status_write_q && access_wdata[4] |=> status_saturated)
    else $error("a clear of SATURATED won over a saturation event in its cycle");

  saturated_before_done: assert property (@(posedge clk) disable iff (!rst_n)
    status_done && !$past(status_done) |-> status_saturated || !saturation_unseen)
    else $error("DONE set before SATURATED showed a saturation event of the swath");

  // nothing is issued or taken outside a swath, the cycles after a core reset included
  saturation_in_swath: assert property (@(posedge clk) disable iff (!rst_n)
    saturation |-> busy)
    else $error("saturation event while no swath runs");

  always_ff @(posedge clk) begin
    if (rst_n && saturation && status_write_q && access_wdata[4] && !clear_met_set) begin
      clear_met_set <= 1'b1;
      $display("saturation: a clear of SATURATED met a saturation event at %0t", $time);
    end
  end

endmodule

module mld_stream_out_invariants (
  input logic        clk,
  input logic        rst_n,
  input logic        beat_valid,
  input logic [63:0] beat_data,
  input logic        beat_last,
  input logic        beat_user,
  input logic        out_valid,
  input logic        skid_valid,
  input logic [63:0] skid_data,
  input logic        skid_last,
  input logic        skid_user
);

  logic loading;

  assign loading = beat_valid && (out_valid || skid_valid);

  // A swath starts only once the last one has left, so its first beat always
  // meets an empty output stage and never passes through the skid register.
  first_beat_meets_empty: assert property (@(posedge clk) disable iff (!rst_n)
    beat_valid && beat_user |-> !out_valid && !skid_valid)
    else $error("first beat of a swath met a beat in the output stage");

  skid_loaded: assert property (@(posedge clk)
    loading |=> {skid_data, skid_last, skid_user} == $past({beat_data, beat_last, beat_user}))
    else $error("skid register did not take the beat");

  skid_held: assert property (@(posedge clk)
    !loading |=> $stable({skid_data, skid_last, skid_user}))
    else $error("skid register changed without a beat to take");

endmodule

module mld_resample_invariants (
  input logic       gclk,
  input logic       rst_n,
  input logic       issue,
  input logic [2:0] mac_tap,
  input logic       mac_group,
  input logic [3:0] mac_column,
  input logic       total_valid,
  input logic       beat_last,
  input logic       beat_user,
  input logic       beat_ground_last
);

  // The tap word of a column's last tap is fetched while taps 0 to 6 run, so
  // tap 7 always issues directly after tap 6, in the last column too.
  last_taps_back_to_back: assert property (@(posedge gclk) disable iff (!rst_n)
    issue && mac_tap == 3'd7 && !mac_group |-> $past(issue && mac_tap == 3'd6 && mac_group))
    else $error("tap 7 of column %0d issued after a gap", mac_column);

  beat_flags_held: assert property (@(posedge gclk)
    !total_valid |=> $stable({beat_last, beat_user, beat_ground_last}))
    else $error("beat flags changed without a pixel total");

endmodule

// Bound by module name, so they act on the RTL and find nothing to bind to in
// a flattened netlist.
bind mld_regs mld_regs_invariants u_invariants (
  .clk              (clk),
  .rst_n            (rst_n),
  .coef_read        (coef_read),
  .access_addr      (access_addr),
  .access_write     (access_write),
  .access_wdata     (access_wdata),
  .status_write_q   (status_write_q),
  .busy             (busy),
  .status_done      (status_done),
  .saturation       (saturation),
  .status_saturated (status_saturated)
);

bind mld_stream_out mld_stream_out_invariants u_invariants (
  .clk        (clk),
  .rst_n      (rst_n),
  .beat_valid (beat_valid),
  .beat_data  (beat_data),
  .beat_last  (beat_last),
  .beat_user  (beat_user),
  .out_valid  (out_valid),
  .skid_valid (skid_valid),
  .skid_data  (skid_data),
  .skid_last  (skid_last),
  .skid_user  (skid_user)
);

bind mld_resample mld_resample_invariants u_invariants (
  .gclk             (gclk),
  .rst_n            (rst_n),
  .issue            (issue),
  .mac_tap          (mac_tap),
  .mac_group        (mac_group),
  .mac_column       (mac_column),
  .total_valid      (total_valid),
  .beat_last        (beat_last),
  .beat_user        (beat_user),
  .beat_ground_last (beat_ground_last)
);
