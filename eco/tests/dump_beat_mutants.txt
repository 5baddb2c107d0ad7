# Mutants of the zero load of entry 0 in dump_out.sv
# name: text -> replacement, where the text occurs exactly once in the file
condition_stuck_1: end else if (skid_push) begin -> end else if (1'b1) begin
condition_stuck_0: end else if (skid_push) begin -> end else if (1'b0) begin
condition_inverted: end else if (skid_push) begin -> end else if (!skid_push) begin
tdata_bit_0: entry0_data <= '0; -> entry0_data <= 64'h0000_0000_0000_0001;
tdata_bit_32: entry0_data <= '0; -> entry0_data <= 64'h0000_0001_0000_0000;
tdata_bit_63: entry0_data <= '0; -> entry0_data <= 64'h8000_0000_0000_0000;
tuser_bit_10: entry0_user <= '0; -> entry0_user <= 11'h400;
tlast_bit_0: entry0_last <= 1'b0; -> entry0_last <= 1'b1;
