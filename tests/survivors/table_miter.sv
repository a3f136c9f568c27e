module table_miter #(
  parameter int MUTANT = 34
) (
  input logic        clk,
  input logic        step,
  input logic        reset_in,
  input logic        in_active,
  input logic [11:0] in_code,
  input logic        cfg_open,
  input logic        cfg_we,
  input logic [7:0]  cfg_index,
  input logic [55:0] cfg_wdata,
  input logic        others_busy,
  input logic        extra_edge,
  input logic [14:0] free_amp_sum,
  input logic [11:0] free_phase_sum
);

  localparam logic SCAN_EN = 1'b0;

  // MUTANT 0 pairs the table with a copy as in the rtl whose group clock has extra edges
  localparam bit EXTRA_EDGES = MUTANT == 0;
  localparam bit BUSY_EQUAL = MUTANT == 0 || MUTANT == 90;

  // table as in the rtl
  logic        original_group_clk;
  logic        original_busy;
  logic [55:0] original_read_data;
  logic        original_correction_active;
  logic [11:0] original_phase_correction;
  logic        original_amp_active;
  logic [11:0] original_amp;
  logic        original_amp_clip;

  // The group gate of the top opens on the busy of any table of the branch, so the other
  // three tables stand in as a free others_busy.
  dtx_clock_gate original_group_gate (
    .clk         (clk),
    .enable      (original_busy | others_busy),
    .test_enable (SCAN_EN),
    .gated_clk   (original_group_clk)
  );

  dtx_table original (
    .clk               (clk),
    .group_clk         (original_group_clk),
    .reset_in          (reset_in),
    .scan_en           (SCAN_EN),
    .in_active         (in_active),
    .in_code           (in_code),
    .cfg_open          (cfg_open),
    .cfg_we            (cfg_we),
    .cfg_index         (cfg_index),
    .cfg_wdata         (cfg_wdata),
    .busy              (original_busy),
    .read_data         (original_read_data),
    .correction_active (original_correction_active),
    .phase_correction  (original_phase_correction),
    .amp_active        (original_amp_active),
    .amp               (original_amp),
    .amp_clip          (original_amp_clip)
  );

  // mutated table
  logic        survivor_group_clk;
  logic        survivor_busy;
  logic [55:0] survivor_read_data;
  logic        survivor_correction_active;
  logic [11:0] survivor_phase_correction;
  logic        survivor_amp_active;
  logic [11:0] survivor_amp;
  logic        survivor_amp_clip;

  dtx_clock_gate survivor_group_gate (
    .clk         (clk),
    .enable      (survivor_busy | others_busy | (EXTRA_EDGES & extra_edge)),
    .test_enable (SCAN_EN),
    .gated_clk   (survivor_group_clk)
  );

  dtx_table_survivor survivor (
    .clk               (clk),
    .group_clk         (survivor_group_clk),
    .reset_in          (reset_in),
    .scan_en           (SCAN_EN),
    .in_active         (in_active),
    .in_code           (in_code),
    .cfg_open          (cfg_open),
    .cfg_we            (cfg_we),
    .cfg_index         (cfg_index),
    .cfg_wdata         (cfg_wdata),
    .busy              (survivor_busy),
    .read_data         (survivor_read_data),
    .correction_active (survivor_correction_active),
    .phase_correction  (survivor_phase_correction),
    .amp_active        (survivor_amp_active),
    .amp               (survivor_amp),
    .amp_clip          (survivor_amp_clip)
  );

  // interpolation of the copy
  // The script cuts the sums of the copy from their multipliers and drives them from here,
  // because the solver does not show two multipliers equal within minutes. The copy takes
  // the sums of the original when its ram word and fraction equal those of the original, and
  // free values otherwise. Its own multipliers go unused, so the change under test must lie
  // outside the interpolation.
  logic [14:0] survivor_amp_sum;
  logic [11:0] survivor_phase_sum;
  logic        sums_shared;

  assign sums_shared = survivor.ram_rdata == original.ram_rdata && survivor.fraction_13 == original.fraction_13;
  assign survivor_amp_sum = sums_shared ? original.amp_sum : free_amp_sum;
  assign survivor_phase_sum = sums_shared ? original.phase_sum : free_phase_sum;

  // solver step
  // The step_ register is moved onto the solver's own step by the script (formalff -clk2ff),
  // because the frontend has no global clock.
  logic step_clk_before;

  always_ff @(posedge step) begin
    step_clk_before <= clk;
  end

  always_comb begin
    assume (clk != step_clk_before);
  end

  // resets as the top gives them
  // The synchronizer holds reset_in for at least three edges at a time, and a power-up
  // starts with one.
  logic [1:0] reset_edges = 2'd0;
  logic       released = 1'b0;

  always_ff @(posedge clk) begin
    if (!reset_in) begin
      reset_edges <= 2'd0;
    end else if (reset_edges != 2'd3) begin
      reset_edges <= reset_edges + 2'd1;
    end
    if (reset_edges == 2'd3 && !reset_in) begin
      released <= 1'b1;
    end
  end

  always_comb begin
    if ((!released && reset_edges != 2'd3) || reset_edges == 2'd1 || reset_edges == 2'd2) begin
      assume (reset_in);
    end
  end

  // shared ram contents
  // Both rams hold the same contents at the release and must take the same writes, so two
  // reads of one address at one edge return one word. The free words of edges without a
  // read stand for the X of the four-state model.
  logic original_reads;
  logic survivor_reads;

  assign original_reads = original.ram_ce & !original.ram_we;
  assign survivor_reads = survivor.ram_ce & !survivor.ram_we;

  always_comb begin
    if (released && original_reads && survivor_reads && original.ram_addr == survivor.ram_addr) begin
      assume (original.ram.ram.read_word == survivor.ram.ram.read_word);
    end
  end

  always_comb begin
    if (released) begin
      assert ((original.ram_ce & original.ram_we) == (survivor.ram_ce & survivor.ram_we));
      if (original.ram_ce && original.ram_we) begin
        assert (original.ram_addr == survivor.ram_addr);
        assert (original.ram_wdata == survivor.ram_wdata);
      end
    end
  end

  // words that a read returned
  // Each mark follows one data register of the original and is set when that register took
  // a word that a read after the release returned. Without its mark the register holds X in
  // four-state simulation, the word of an edge without a read or of a ram not yet written,
  // and the copy may hold any value there.
  logic word_read = 1'b0;
  logic capture_read = 1'b0;
  logic interpolate_read = 1'b0;
  logic saturate_read = 1'b0;

  always_ff @(posedge original_group_clk) begin
    word_read <= released & original_reads;
  end

  always_ff @(posedge original.capture_clk) begin
    capture_read <= word_read;
  end

  always_ff @(posedge original.interpolate_clk) begin
    interpolate_read <= word_read;
  end

  always_ff @(posedge original.saturate_clk) begin
    saturate_read <= interpolate_read;
  end

  // outputs after the release
  always_comb begin
    if (released) begin
      assert (survivor_correction_active == original_correction_active);
      assert (survivor_amp_active == original_amp_active);
      if (interpolate_read || !original_correction_active) begin
        assert (survivor_amp_clip == original_amp_clip);
      end
      if (capture_read) begin
        assert (survivor_read_data == original_read_data);
      end
      if (interpolate_read) begin
        assert (survivor_phase_correction == original_phase_correction);
      end
      if (saturate_read) begin
        assert (survivor_amp == original_amp);
      end
    end
  end

  // busy
  // Changes 34 and 101 hold busy high where the table as in the rtl drops it. In the top busy
  // only opens the group gate, and the miter with MUTANT 0 proves such extra edges harmless,
  // so here the difference is only shown to be reachable.
  if (BUSY_EQUAL) begin : busy_equal
    always_comb begin
      if (released) begin
        assert (survivor_busy == original_busy);
      end
    end
  end else begin : busy_apart
    always_comb begin
      cover (released && survivor_busy != original_busy);
    end
  end

  // where the change shows inside the table
  // For extra edges the flag samples the enables of the group gates, since a gated clock is
  // low in every step that precedes an edge.
  logic mutation_shows;
  logic mutation_shown = 1'b0;

  always_comb begin
    case (MUTANT)
      34: mutation_shows = survivor_reads && !original_reads;
      90: mutation_shows = survivor.ram_addr != original.ram_addr;
      101: mutation_shows = survivor.read_14 != original.read_14;
      default: mutation_shows = (survivor_busy || extra_edge) && !original_busy && !others_busy;
    endcase
  end

  always_ff @(posedge clk) begin
    if (released && mutation_shows) begin
      mutation_shown <= 1'b1;
    end
  end

  // words that a read returned reach the compared outputs after the change has shown
  always_comb begin
    cover (released && mutation_shown && capture_read);
    cover (released && mutation_shown && saturate_read && original_amp_clip);
  end

endmodule
