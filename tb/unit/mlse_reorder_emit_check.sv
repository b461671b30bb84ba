// Reorder beat window proof

module mlse_reorder_emit_check #(
  parameter bit WEAK = 1'b0
) (
  input  logic            clk,
  input  logic            rst,
  input  logic            stream_clear,
  input  logic [1:0]      ob_request,
  input  logic [1:0][5:0] ob_tag,
  input  logic [1:0][1:0] ob_word,
  input  logic [1:0][63:0] ob_data
);

  logic [1:0]  ob_grant;
  logic        west_valid;
  logic        east_valid;
  logic [11:0] west_data;
  logic [11:0] east_data;
  logic        busy;
  logic        started = 1'b0;
  logic [1:0]  low_index;
  logic [1:0]  in_flight;
  logic [3:0]  need;

  mlse_reorder dut (
    .clk            (clk),
    .rst            (rst),
    .stream_clear   (stream_clear),
    .ob_request     (ob_request),
    .ob_tag         (ob_tag),
    .ob_word        (ob_word),
    .ob_data        (ob_data),
    .ob_grant       (ob_grant),
    .west_dec_valid (west_valid),
    .west_dec_data  (west_data),
    .east_dec_valid (east_valid),
    .east_dec_data  (east_data),
    .busy           (busy)
  );

  // Check from the first reset on
  always_ff @(posedge clk) begin
    if (rst) begin
      started <= 1'b1;
    end
  end

  // Word of the block in the low half of the window, from the beat position
  always_comb begin
    case (dut.position % 3)
      0: low_index = 2'd0;
      2: low_index = 2'd1;
      default: low_index = 2'd2;
    endcase
    need = (low_index == 2'd0) ? 4'd15 : 4'd14;
    in_flight = 2'(dut.high_valid) + 2'(dut.read_pending);
  end

  always_comb begin
    if (started) begin
      // A beat that runs into the high word always finds it
      if (WEAK) begin
        assert (!(dut.low_valid && dut.position > 4'd13));
      end else begin
        assert (!(dut.low_valid && dut.position > 4'd13) || dut.high_valid);
      end

      // Invariants that carry the induction
      assert (dut.read_slot < 6'd42);
      assert (dut.read_word != 2'd3);
      assert (dut.read_word == 2'd0 || dut.slot_valid[dut.read_slot]);
      assert (!(dut.read_pending && dut.low_valid && dut.high_valid));
      assert (dut.low_valid || (!dut.high_valid && dut.position == 4'd0
                                && dut.read_word == (dut.read_pending ? 2'd1 : 2'd0)));
      assert (!dut.low_valid || dut.read_word == 2'((low_index + 2'd1 + in_flight) % 3));
      assert (!(dut.low_valid && low_index != 2'd2 && !dut.high_valid)
              || (dut.read_pending && need - dut.position >= 4'd3)
              || (!dut.read_pending && need - dut.position >= 4'd6));
    end
  end

endmodule

// Memory with free read data
module mlse_sram (
  input  logic        clk,
  input  logic        ce,
  input  logic        we,
  input  logic [6:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  (* anyseq *) logic [63:0] any_data;

  assign rdata = any_data;

endmodule
