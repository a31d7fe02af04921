// Planted macro faults

// Every macro model enrols by its hierarchical name at time 0, and the testbench plants one fault at a time. The
// package is the testbench's only way into the models, since it may not name signals inside the slice.
package macro_fault;

  typedef enum int {
    NONE,
    STUCK,
    COUPLING
  } kind_t;

  // Place of each macro below its bank, in the order of the bank's MBIST fail bits
  function automatic string macro_place(input int macro);
    case (macro)
      0: return "u_tag_array.g_macro[0].u_sram.u_macro";
      1: return "u_tag_array.g_macro[1].u_sram.u_macro";
      2: return "u_tag_array.g_macro[2].u_sram.u_macro";
      3: return "u_tag_array.g_macro[3].u_sram.u_macro";
      4: return "u_age_array.u_sram.u_macro";
      5: return "u_sampler.u_history.u_macro";
      6: return "u_predictor.u_sram.u_macro";
      default: return "no such macro";
    endcase
  endfunction

  // Enrolled macro models
  string places [$];

  // Planted fault
  kind_t kind = NONE;
  int target = -1;
  int victim_row = 0;
  int victim_bit = 0;
  bit victim_value = 1'b0;
  int aggressor_row = 0;
  int aggressor_bit = 0;
  bit aggressor_rise = 1'b1;

  function automatic int enrol(input string place);
    places.push_back(place);
    return places.size() - 1;
  endfunction

  function automatic bit contains(input string text, input string part);
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Find the model of one macro of one bank; the count of matches comes back, and only a single match is taken
  function automatic int select(input int bank, input int macro);
    string bank_place = $sformatf("g_bank[%0d]", bank);
    int found = 0;
    target = -1;
    foreach (places[i]) begin
      if (contains(places[i], bank_place) && contains(places[i], macro_place(macro))) begin
        target = i;
        found++;
      end
    end
    if (found != 1) begin
      target = -1;
    end
    return found;
  endfunction

  function automatic int plant_stuck(input int bank, input int macro, input int row, input int bit_index,
                                     input bit value);
    int found = select(bank, macro);
    kind = STUCK;
    victim_row = row;
    victim_bit = bit_index;
    victim_value = value;
    return found;
  endfunction

  function automatic int plant_coupling(input int bank, input int macro, input int row, input int bit_index,
                                        input bit rise, input int victim_row_index, input int victim_bit_index,
                                        input bit value);
    int found = select(bank, macro);
    kind = COUPLING;
    aggressor_row = row;
    aggressor_bit = bit_index;
    aggressor_rise = rise;
    victim_row = victim_row_index;
    victim_bit = victim_bit_index;
    victim_value = value;
    return found;
  endfunction

  function automatic void remove();
    kind = NONE;
    target = -1;
  endfunction

  // Read data of a row as the faulty cell gives it
  function automatic logic [127:0] read(input int place, input int row, input logic [127:0] word);
    if (kind == STUCK && place == target && row == victim_row) begin
      word[victim_bit] = victim_value;
    end
    return word;
  endfunction

  // Whether a write of a row moves the aggressor bit in its direction
  function automatic bit couples(input int place, input int row, input logic [127:0] old_word,
                                 input logic [127:0] new_word);
    return kind == COUPLING && place == target && row == aggressor_row
        && old_word[aggressor_bit] === !aggressor_rise && new_word[aggressor_bit] === aggressor_rise;
  endfunction

endpackage
