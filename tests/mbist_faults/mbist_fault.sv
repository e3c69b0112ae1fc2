// Fault in one SRAM model
module mbist_fault #(
  parameter int MACRO = 0,
  parameter int ADDRESS_BITS = 9,
  parameter int WIDTH = 64
);

  string kind = "none";
  int macro_number = -1;
  int word = 0;
  int bit_index = 0;
  int other = 0;
  int other_bit = 0;
  int edge_value = 1;
  int value = 1;
  bit armed = 1'b0;
  logic victim_before = 1'bx;
  logic aggressor_before = 1'bx;
  logic [ADDRESS_BITS-1:0] alias_address;

  // Read the fault and arm the selected site
  initial begin
    void'($value$plusargs("fault=%s", kind));
    void'($value$plusargs("fault_macro=%d", macro_number));
    void'($value$plusargs("fault_word=%d", word));
    void'($value$plusargs("fault_bit=%d", bit_index));
    void'($value$plusargs("fault_other=%d", other));
    void'($value$plusargs("fault_other_bit=%d", other_bit));
    void'($value$plusargs("fault_edge=%d", edge_value));
    void'($value$plusargs("fault_value=%d", value));
    alias_address = other[ADDRESS_BITS-1:0];
    if (kind != "none" && macro_number == MACRO) begin
      if (!(kind inside {"stuck0", "stuck1", "rise", "fall", "alias", "coupling"}))
        $fatal(1, "mbist-faults: unknown fault kind %s", kind);
      if (word >= 2 ** ADDRESS_BITS || other >= 2 ** ADDRESS_BITS || bit_index >= WIDTH || other_bit >= WIDTH)
        $fatal(1, "mbist-faults: fault outside macro %0d", MACRO);
      armed = 1'b1;
      $display("mbist-faults: armed %s in macro %0d at %m, word %0d bit %0d, other word %0d bit %0d",
               kind, MACRO, word, bit_index, other, other_bit);
    end
  end

  // Mend the array on the falling edge after each write, before the next read.
  // The array is a variable, which cannot be forced bit by bit.
  always @(negedge i_SRAM_1P_behavioral_bm_bist.CLK_MUX) begin
    if (armed) begin
      case (kind)
        "stuck0", "stuck1":
          i_SRAM_1P_behavioral_bm_bist.memory[word][bit_index] = kind == "stuck1";
        "rise", "fall": begin
          if (kind == "rise" && victim_before === 1'b0 && i_SRAM_1P_behavioral_bm_bist.memory[word][bit_index] === 1'b1)
            i_SRAM_1P_behavioral_bm_bist.memory[word][bit_index] = 1'b0;
          if (kind == "fall" && victim_before === 1'b1 && i_SRAM_1P_behavioral_bm_bist.memory[word][bit_index] === 1'b0)
            i_SRAM_1P_behavioral_bm_bist.memory[word][bit_index] = 1'b1;
          victim_before = i_SRAM_1P_behavioral_bm_bist.memory[word][bit_index];
        end
        "coupling": begin
          if (aggressor_before === 1'(!edge_value) && i_SRAM_1P_behavioral_bm_bist.memory[other][other_bit] === 1'(edge_value))
            i_SRAM_1P_behavioral_bm_bist.memory[word][bit_index] = 1'(value);
          aggressor_before = i_SRAM_1P_behavioral_bm_bist.memory[other][other_bit];
        end
        default: ;
      endcase
    end
  end

  // Steer the self-test's accesses of one word to another
  always @(i_SRAM_1P_behavioral_bm_bist.A_BIST_EN or i_SRAM_1P_behavioral_bm_bist.A_BIST_ADDR) begin
    if (armed && kind == "alias") begin
      if (i_SRAM_1P_behavioral_bm_bist.A_BIST_EN === 1'b1 && i_SRAM_1P_behavioral_bm_bist.A_BIST_ADDR === word[ADDRESS_BITS-1:0])
        force i_SRAM_1P_behavioral_bm_bist.ADDR_MUX = alias_address;
      else
        release i_SRAM_1P_behavioral_bm_bist.ADDR_MUX;
    end
  end

endmodule
