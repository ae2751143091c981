`timescale 1ns/1ps
// Two-cycle path of the tracker's turn, bound into the tracker for the testbench's runs in the simulator
module sims_turn_check (
  input  logic         clk,
  input  logic         load,
  input  logic [207:0] products
);

  int           loads = 0;
  int           errors = 0;
  logic [207:0] products_before;

  // The constraints give the products, the reference, the peak comparison and
  // the word count two cycles to the decision's registers, so a decision must
  // see the values that were there a cycle earlier.
  always @(posedge clk) begin
    if (load === 1'b1) begin
      loads++;
      if (products !== products_before) begin
        errors++;
        if (errors <= 5)
          $display("turn check: at %0t ns the products changed in the cycle before the reference load", $time);
      end
    end
    products_before <= products;
  end

  final begin
    if (errors == 0 && loads > 0)
      $display("TURN CHECK PASS, %0d reference loads", loads);
    else
      $display("TURN CHECK FAIL, %0d of %0d reference loads after a change", errors, loads);
  end

endmodule

bind acq_tracker sims_turn_check u_turn_check (
  .clk(clk),
  .load(decided),
  .products({product_high_ii, product_high_qq, product_high_qi, product_high_iq,
             product_low_ii, product_low_qq, product_low_qi, product_low_iq, word_i_on, word_i_negative,
             word_q_on, word_q_negative, step1_comparable, word_valid, step1_words, word_three_direction,
             word_four_direction, word_frequency_known})
);
