// Sort bank allocation order of the bins

module rsd_bank_age_order #(
  parameter int BINS = 24,
  parameter int INDEX_WIDTH = $clog2(BINS)
) (
  input  logic                   clk,
  input  logic [BINS-1:0]        allocated,
  input  logic [BINS-1:0]        valid,
  input  logic [BINS-1:0]        saturated,
  input  logic [BINS-1:0]        excluded,
  output logic [INDEX_WIDTH-1:0] index,
  output logic [INDEX_WIDTH-1:0] other_index
);

  // One flag per pair of bins. The allocation of the previous cycle writes its bin's flags, so
  // that bin must be left out of valid for one cycle. Flags of a bin never allocated since
  // reset are unknown, and valid masks them.
  wire [BINS-1:0] older [BINS];

  for (genvar low = 0; low < BINS; low++) begin : g_low
    assign older[low][low] = 1'b0;

    for (genvar high = low + 1; high < BINS; high++) begin : g_high
      logic low_first;

      always_ff @(posedge clk) begin
        if (allocated[low] | allocated[high]) begin
          low_first <= allocated[high];
        end
      end

      // Rank saturated ages, which are equal, by bin number
      assign older[low][high] = low_first | (saturated[low] & saturated[high]);
      assign older[high][low] = ~low_first & ~(saturated[low] & saturated[high]);
    end
  end

  // Pick the bin that no other valid bin is older than, with and without the excluded bin
  logic [BINS-1:0] kept;
  logic [BINS-1:0] oldest;
  logic [BINS-1:0] other;

  assign kept = valid & ~excluded;

  always_comb begin
    for (int bin = 0; bin < BINS; bin++) begin
      oldest[bin] = valid[bin];
      other[bin] = kept[bin];
      for (int rival = 0; rival < BINS; rival++) begin
        oldest[bin] = oldest[bin] & ~(valid[rival] & older[rival][bin]);
        other[bin] = other[bin] & ~(kept[rival] & older[rival][bin]);
      end
    end
  end

  // Encode the picks
  always_comb begin
    index = '0;
    other_index = '0;
    for (int bin = 0; bin < BINS; bin++) begin
      index = index | ({INDEX_WIDTH{oldest[bin]}} & INDEX_WIDTH'(bin));
      other_index = other_index | ({INDEX_WIDTH{other[bin]}} & INDEX_WIDTH'(bin));
    end
  end

endmodule
