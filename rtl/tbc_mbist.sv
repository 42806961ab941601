module tbc_mbist (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            start,
  input  logic [8*64-1:0] bank_dout,
  output logic            busy,
  output logic            done_pulse,
  output logic            bist_en,
  output logic            bist_men,
  output logic            bist_wen,
  output logic            bist_ren,
  output logic [8:0]      bist_addr,
  output logic [63:0]     bist_din,
  output logic            result_valid,
  output logic            result_pass,
  output logic [7:0]      bank_fail,
  output logic [8*9-1:0]  fail_addr
);

  localparam logic [2:0] PHASE_IDLE    = 3'd0;
  localparam logic [2:0] PHASE_ENTER   = 3'd1;
  localparam logic [2:0] PHASE_MARCH   = 3'd2;
  localparam logic [2:0] PHASE_QUIET   = 3'd3;
  localparam logic [2:0] PHASE_RELEASE = 3'd4;
  localparam logic [2:0] PHASE_DRAIN   = 3'd5;

  localparam logic [63:0] PATTERN_EVEN = {16{4'h5}};
  localparam logic [63:0] PATTERN_ODD  = {16{4'hA}};

  logic [2:0]  phase;

  logic        march_checker;
  logic [2:0]  march_element;
  logic [8:0]  march_addr;
  logic        march_second;

  logic        element_down;
  logic        element_single;
  logic        element_step_done;
  logic        element_addr_done;
  logic [2:0]  next_element;
  logic        next_element_down;
  logic        march_last;
  logic        op_write;
  logic        op_bit;
  logic        load_op;

  logic        op_bit_q;
  logic        op_checker_q;

  logic        compare1_valid;
  logic [8:0]  compare1_addr;
  logic        compare1_bit;
  logic        compare1_checker;
  logic        compare2_valid;
  logic [8:0]  compare2_addr;
  logic        compare2_bit;
  logic        compare2_checker;
  logic [63:0] compare_expect;
  logic [7:0]  mismatch;
  logic        compare3_valid;
  logic [8:0]  compare3_addr;
  logic [7:0]  compare3_mismatch;

  logic [63:0] din_background;
  logic [63:0] compare_background;

  // march c- element table
  // 0: up w0, 1: up r0 w1, 2: up r1 w0, 3: down r0 w1, 4: down r1 w0, 5: up r0
  assign element_down = (march_element == 3'd3) | (march_element == 3'd4);
  assign element_single = (march_element == 3'd0) | (march_element == 3'd5);
  assign element_step_done = element_single | march_second;
  assign element_addr_done = element_down ? (march_addr == 9'd0) : (march_addr == 9'd511);
  assign next_element = (march_element == 3'd5) ? 3'd0 : march_element + 3'd1;
  assign next_element_down = (next_element == 3'd3) | (next_element == 3'd4);
  assign march_last = march_checker & (march_element == 3'd5) & (march_addr == 9'd511);
  assign op_write = (march_element == 3'd0) | march_second;

  always_comb begin
    case (march_element)
      3'd1: op_bit = march_second;
      3'd2: op_bit = ~march_second;
      3'd3: op_bit = march_second;
      3'd4: op_bit = ~march_second;
      default: op_bit = 1'b0;
    endcase
  end

  assign load_op = (phase == PHASE_ENTER) | (phase == PHASE_MARCH);

  // sequence
  // A_BIST_EN rises one cycle before the first access and falls one cycle
  // after the last, with A_BIST_MEN low in both cycles as the macro requires.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= PHASE_IDLE;
      busy <= 1'b0;
      done_pulse <= 1'b0;
      bist_en <= 1'b0;
      march_checker <= 1'b0;
      march_element <= '0;
      march_addr <= '0;
      march_second <= 1'b0;
    end else begin
      done_pulse <= 1'b0;
      case (phase)
        PHASE_IDLE: begin
          if (start) begin
            phase <= PHASE_ENTER;
            busy <= 1'b1;
            bist_en <= 1'b1;
            march_checker <= 1'b0;
            march_element <= '0;
            march_addr <= '0;
            march_second <= 1'b0;
          end
        end
        PHASE_ENTER, PHASE_MARCH: begin
          if (march_last) begin
            phase <= PHASE_QUIET;
          end else begin
            phase <= PHASE_MARCH;
          end
          if (!element_step_done) begin
            march_second <= 1'b1;
          end else begin
            march_second <= 1'b0;
            if (!element_addr_done) begin
              march_addr <= element_down ? march_addr - 9'd1 : march_addr + 9'd1;
            end else begin
              march_addr <= next_element_down ? 9'd511 : 9'd0;
              march_element <= next_element;
              if (march_element == 3'd5) begin
                march_checker <= 1'b1;
              end
            end
          end
        end
        PHASE_QUIET: begin
          phase <= PHASE_RELEASE;
        end
        PHASE_RELEASE: begin
          phase <= PHASE_DRAIN;
          bist_en <= 1'b0;
        end
        PHASE_DRAIN: begin
          if (!compare1_valid && !compare2_valid && !compare3_valid) begin
            phase <= PHASE_IDLE;
            busy <= 1'b0;
            done_pulse <= 1'b1;
          end
        end
        default: begin
          phase <= PHASE_IDLE;
        end
      endcase
    end
  end

  // access registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_men <= 1'b0;
      bist_wen <= 1'b0;
      bist_ren <= 1'b0;
      bist_addr <= '0;
      op_bit_q <= 1'b0;
      op_checker_q <= 1'b0;
    end else begin
      bist_men <= load_op;
      bist_wen <= load_op & op_write;
      bist_ren <= load_op & ~op_write;
      if (load_op) begin
        bist_addr <= march_addr;
        op_bit_q <= op_bit;
        op_checker_q <= march_checker;
      end
    end
  end

  assign din_background = op_checker_q ? (bist_addr[0] ? PATTERN_ODD : PATTERN_EVEN) : 64'd0;
  assign bist_din = din_background ^ {64{op_bit_q}};

  // compare pipeline, read on edge t, captured on t+1, compared on t+2, recorded on t+3
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compare1_valid <= 1'b0;
      compare1_addr <= '0;
      compare1_bit <= 1'b0;
      compare1_checker <= 1'b0;
      compare2_valid <= 1'b0;
      compare2_addr <= '0;
      compare2_bit <= 1'b0;
      compare2_checker <= 1'b0;
    end else begin
      compare1_valid <= bist_men & bist_ren;
      compare1_addr <= bist_addr;
      compare1_bit <= op_bit_q;
      compare1_checker <= op_checker_q;
      compare2_valid <= compare1_valid;
      compare2_addr <= compare1_addr;
      compare2_bit <= compare1_bit;
      compare2_checker <= compare1_checker;
    end
  end

  assign compare_background = compare2_checker ? (compare2_addr[0] ? PATTERN_ODD : PATTERN_EVEN) : 64'd0;
  assign compare_expect = compare_background ^ {64{compare2_bit}};

  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      mismatch[bank] = compare2_valid & (bank_dout[bank*64 +: 64] != compare_expect);
    end
  end

  // the capture registers lie in the channels across the die, so the compare has a cycle of its own
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compare3_valid <= 1'b0;
      compare3_addr <= '0;
      compare3_mismatch <= '0;
    end else begin
      compare3_valid <= compare2_valid;
      compare3_addr <= compare2_addr;
      compare3_mismatch <= mismatch;
    end
  end

  // results
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      result_pass <= 1'b0;
      bank_fail <= '0;
      fail_addr <= '0;
    end else begin
      if ((phase == PHASE_IDLE) && start) begin
        result_valid <= 1'b0;
        result_pass <= 1'b0;
        bank_fail <= '0;
        fail_addr <= '0;
      end else begin
        if ((phase == PHASE_DRAIN) && !compare1_valid && !compare2_valid && !compare3_valid) begin
          result_valid <= 1'b1;
          result_pass <= ~|bank_fail;
        end
        for (int bank = 0; bank < 8; bank++) begin
          if (compare3_mismatch[bank] && !bank_fail[bank]) begin
            bank_fail[bank] <= 1'b1;
            fail_addr[bank*9 +: 9] <= compare3_addr;
          end
        end
      end
    end
  end

endmodule
