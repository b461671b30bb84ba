// West input capture and packing

module mlse_input (
  input  logic        clk,
  input  logic        rst,
  input  logic        stream_clear,
  input  logic        accept,
  input  logic        west_in_valid,
  input  logic [47:0] west_in_data,
  output logic        west_in_ready,
  output logic        packed_valid,
  input  logic        packed_ready,
  output logic [63:0] packed_data,
  output logic        busy
);

  logic        ready_q;
  logic        offered_q;
  logic        valid_q;
  logic [47:0] beat_q;
  logic        take;
  logic [1:0]  phase_q;
  logic [47:0] carry_q;

  // Capture the beat at the west edge
  always_ff @(posedge clk) begin
    valid_q <= west_in_valid;
    beat_q <= west_in_data;
  end

  // Offer ready while the scatter reserves room for every beat still in flight
  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= 1'b0;
      offered_q <= 1'b0;
    end else begin
      ready_q <= accept && packed_ready;
      offered_q <= ready_q;
    end
  end

  assign west_in_ready = ready_q && !rst;
  assign take = valid_q && offered_q;

  // Pack four beats into three words
  always_ff @(posedge clk) begin
    if (rst || stream_clear) begin
      phase_q <= 2'd0;
    end else if (take) begin
      phase_q <= phase_q + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      case (phase_q)
        2'd0: carry_q <= beat_q;
        2'd1: carry_q[31:0] <= beat_q[47:16];
        2'd2: carry_q[15:0] <= beat_q[47:32];
        default: ;
      endcase
    end
  end

  always_comb begin
    case (phase_q)
      2'd1: packed_data = {beat_q[15:0], carry_q};
      2'd2: packed_data = {beat_q[31:0], carry_q[31:0]};
      default: packed_data = {beat_q, carry_q[15:0]};
    endcase
  end

  assign packed_valid = take && phase_q != 2'd0;

  // Report a beat that may still arrive or is being packed
  assign busy = ready_q || take;

endmodule
