// Bucket bank backdoor

// Sign-off holds its bench to the ports, so this file is compiled only into
// the bench that make test-secded builds. The module is bound into the
// 128x64 macro model rather than named from the bench, because the mutant
// and netlist simulations flatten the slice and rename its instances. Each
// bucket bank finds its slice and bank in its own instance path, which holds
// u_sliceN and g_bucket_bank[N] in every form.
module lag_bucket_backdoor;

  int slice = -1;
  int bank = -1;

  function automatic int digit_after(string path, string label);
    int at;
    for (int i = 0; i + label.len() < path.len(); i++) begin
      if (path.substr(i, i + label.len() - 1) == label) begin
        at = i + label.len();
        if (path.getc(at) >= "0" && path.getc(at) <= "9") begin
          return path.getc(at) - "0";
        end
      end
    end
    return -1;
  endfunction

  initial begin
    string path;
    path = $sformatf("%m");
    slice = digit_after(path, "u_slice");
    bank = digit_after(path, "g_bucket_bank[");
  end

  // Apply the bench's plan of kept and flipped bits to every word
  always @(lag_top_tb.backdoor_count) begin
    if (slice >= 0 && bank >= 0 && lag_top_tb.backdoor_slices[slice]) begin
      for (int w = 0; w < 128; w++) begin
        fakeregfile_128x64.mem[w] = (fakeregfile_128x64.mem[w] & lag_top_tb.backdoor_keep[bank][w]) ^
                                    lag_top_tb.backdoor_value[bank][w];
      end
      lag_top_tb.backdoor_applied++;
    end
  end

endmodule

bind fakeregfile_128x64 lag_bucket_backdoor u_backdoor ();
