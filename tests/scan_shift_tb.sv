module scan_shift_tb;

  parameter int FLOPS = 1;
  parameter int CHAINS = 16;
  parameter int MARGIN = 128;
  parameter int CORE_HALF_PERIOD = 500;
  parameter int CFG_HALF_PERIOD = 2000;

  localparam int STREAM = 3 * FLOPS + MARGIN;

  logic               core_clk = 1'b0;
  logic               cfg_clk = 1'b0;
  logic [CHAINS-1:0]  scan_in = '0;
  logic [CHAINS-1:0]  done = '0;
  string              data;
  longint             limit;

  logic         imp_ready;
  logic         exp_valid;
  logic [127:0] exp_data;
  logic         dsp0_valid;
  logic [143:0] dsp0_data;
  logic         dsp1_valid;
  logic [143:0] dsp1_data;
  logic         cfg_ack;
  logic [31:0]  cfg_rdata;
  logic [15:0]  scan_out;

  // stored value of every scan flop, the complement of its QN
  logic flop_state [FLOPS];
  `include "scan_shift_flops.svh"

  always #(CORE_HALF_PERIOD) core_clk = ~core_clk;
  always #(CFG_HALF_PERIOD) cfg_clk = ~cfg_clk;

  chiemsee_pau dut (
    .core_clk(core_clk),
    .cfg_clk(cfg_clk),
    .core_rst_n(1'b1),
    .cfg_rst_n(1'b1),
    .imp_valid(1'b0),
    .imp_ready(imp_ready),
    .imp_data(128'h0),
    .exp_valid(exp_valid),
    .exp_ready(1'b0),
    .exp_data(exp_data),
    .dsp0_valid(dsp0_valid),
    .dsp0_data(dsp0_data),
    .dsp0_credit(1'b0),
    .dsp1_valid(dsp1_valid),
    .dsp1_data(dsp1_data),
    .dsp1_credit(1'b0),
    .ret0_valid(1'b0),
    .ret0_data(144'h0),
    .ret1_valid(1'b0),
    .ret1_data(144'h0),
    .cfg_req(1'b0),
    .cfg_we(1'b0),
    .cfg_addr(8'h0),
    .cfg_wdata(32'h0),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  initial begin
    if (!$value$plusargs("data=%s", data)) begin
      $display("SCAN ERROR no +data folder");
      $finish;
    end
  end

  // one shifter and checker per chain
  // Bits are applied and both scan_out and the flops are sampled at the falling
  // edge of the chain's clock, half a period away from the capturing edge.
  for (genvar c = 0; c < CHAINS; c++) begin : chain
    int          setting [4];
    int          length;
    int          total;
    logic        on_cfg = 1'b0;
    logic        inverted;
    logic        stream [STREAM];
    logic [31:0] order [FLOPS];
    int          edges = 0;
    int          output_errors = 0;
    int          first_output_edge = -1;
    logic        first_output_value;
    int          state_errors = 0;
    int          first_state_edge = -1;
    int          first_state_position = -1;
    int          lowest_state_position = -1;

    wire clock = on_cfg ? cfg_clk : core_clk;

    initial begin
      #1;
      $readmemh($sformatf("%s/chain_%0d.setting", data, c), setting);
      $readmemh($sformatf("%s/chain_%0d.order", data, c), order);
      $readmemb($sformatf("%s/chain_%0d.stream", data, c), stream);
      length = setting[0];
      total = setting[1];
      on_cfg = setting[2][0];
      inverted = setting[3][0];
      if (length < 1 || length > FLOPS || total < length || total > STREAM) begin
        $display("SCAN ERROR chain %0d has length %0d and stream %0d", c, length, total);
        $finish;
      end
      scan_in[c] = stream[0];
    end

    always @(negedge clock) begin
      if (edges < total) begin
        edges = edges + 1;

        // scan_out, a fixed latency of one chain length
        if (edges >= length && scan_out[c] !== (stream[edges - length] ^ inverted)) begin
          if (output_errors == 0) begin
            first_output_edge = edges;
            first_output_value = scan_out[c];
          end
          output_errors = output_errors + 1;
        end

        // every loaded flop against its position and polarity
        for (int p = 0; p < length && p < edges; p++) begin
          if (flop_state[order[p][30:0]] !== (stream[edges - 1 - p] ^ order[p][31])) begin
            if (state_errors == 0) begin
              first_state_edge = edges;
              first_state_position = p;
            end
            if (lowest_state_position < 0 || p < lowest_state_position) begin
              lowest_state_position = p;
            end
            state_errors = state_errors + 1;
          end
        end

        if (edges < total) begin
          scan_in[c] = stream[edges];
        end else begin
          $display("CHAIN %0d length %0d edges %0d output_errors %0d first_output_edge %0d first_output_value %0d state_errors %0d first_state_edge %0d first_state_position %0d lowest_state_position %0d",
                   c, length, edges, output_errors, first_output_edge, first_output_value,
                   state_errors, first_state_edge, first_state_position, lowest_state_position);
          done[c] = 1'b1;
        end
      end
    end
  end

  // end of the run
  initial begin
    wait (&done);
    $display("SCAN DONE");
    $finish;
  end

  initial begin
    if (!$value$plusargs("limit=%d", limit)) begin
      limit = 0;
    end
    if (limit > 0) begin
      #(limit);
      $display("SCAN TIMEOUT after %0d ps", limit);
      $finish;
    end
  end

endmodule
