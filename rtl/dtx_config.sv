module dtx_config #(
    parameter int ALIGN_DEPTH = 64,
    localparam int TWO_TERM_WIDTH = $clog2(2 * ALIGN_DEPTH / 4 + 1)
) (
    input  logic                      clk,
    input  logic                      reset_in,
    input  logic                      rst_sync_n,
    input  logic                      scan_en,
    input  logic                      cfg_ahead,
    input  logic                      cfg_valid,
    input  logic                      cfg_accept,
    input  logic [71:0]               cfg_word,
    output logic [11:0]               transition,
    output logic                      mute,
    output logic [6:0]                align_main_ap,
    output logic [6:0]                align_peak_main,
    output logic                      peak_amp_bypass,
    output logic [1:0]                peak_amp_lanes,
    output logic [TWO_TERM_WIDTH-1:0] peak_amp_beats,
    output logic [TWO_TERM_WIDTH-1:0] peak_amp_near_wrap,
    output logic [TWO_TERM_WIDTH-1:0] peak_amp_far_wrap,
    output logic                      peak_amp_next_load,
    output logic                      peak_amp_next_enable,
    output logic [TWO_TERM_WIDTH-1:0] peak_amp_next_beats,
    output logic [TWO_TERM_WIDTH-1:0] peak_amp_next_near_wrap,
    output logic [TWO_TERM_WIDTH-1:0] peak_amp_next_far_wrap,
    output logic                      nco_fcw_load,
    output logic                      nco_phase_load,
    output logic [31:0]               nco_value,
    output logic [1:0]                cfg_tab_open,
    output logic                      cfg_tab_we,
    output logic [7:0]                cfg_tab_index,
    output logic [55:0]               cfg_tab_wdata,
    input  logic [223:0]              tab_rdata_main,
    input  logic [223:0]              tab_rdata_peak,
    input  logic [1:0]                clip_pulse,
    input  logic                      peak_active_any,
    output logic                      st_valid,
    output logic [31:0]               st_data
);

  localparam logic [3:0] OP_REG_WRITE = 4'd1;
  localparam logic [3:0] OP_REG_READ = 4'd2;
  localparam logic [3:0] OP_TABLE_WRITE = 4'd3;
  localparam logic [3:0] OP_TABLE_READ = 4'd4;

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CONTROL = 8'h01;
  localparam logic [7:0] ADDR_ERROR = 8'h02;
  localparam logic [7:0] ADDR_TRANSITION = 8'h03;
  localparam logic [7:0] ADDR_NCO_FCW = 8'h04;
  localparam logic [7:0] ADDR_NCO_PHASE = 8'h05;
  localparam logic [7:0] ADDR_ALIGN_MAIN_AP = 8'h06;
  localparam logic [7:0] ADDR_ALIGN_PEAK_AP = 8'h07;
  localparam logic [7:0] ADDR_ALIGN_PEAK_MAIN = 8'h08;

  localparam logic [3:0] CODE_OK = 4'd0;
  localparam logic [3:0] CODE_REJECTED = 4'd1;
  localparam logic [3:0] CODE_BAD_OPCODE = 4'd2;
  localparam logic [3:0] CODE_BAD_ADDRESS = 4'd3;
  localparam logic [3:0] CODE_BAD_VALUE = 4'd4;

  localparam logic [31:0] ID_VALUE = {16'hD7C0, 8'h03, 8'(ALIGN_DEPTH)};

  // local reset and unit gate
  logic reset_local;
  logic unit_enable;
  logic unit_clk;
  logic [7:2] status_valid;

  always_ff @(posedge clk) begin
    reset_local <= reset_in;
  end

  always_ff @(posedge clk) begin
    unit_enable <= reset_in | cfg_ahead | cfg_valid | (|status_valid);
  end

  dtx_clock_gate u_unit_gate (
      .clk        (clk),
      .enable     (unit_enable),
      .test_enable(scan_en),
      .gated_clk  (unit_clk)
  );

  // packet fields
  logic [3:0] opcode;
  logic half;
  logic branch;
  logic [1:0] lane;
  logic [7:0] address;
  logic [31:0] data;

  assign opcode = cfg_word[3:0];
  assign half = cfg_word[4];
  assign branch = cfg_word[5];
  assign lane = cfg_word[7:6];
  assign address = cfg_word[15:8];
  assign data = cfg_word[47:16];

  // error checks in priority order
  logic bad_opcode;
  logic bad_address;
  logic bad_value;
  logic [3:0] code;

  assign bad_opcode = (opcode == 4'd0) || (opcode > OP_TABLE_READ);
  assign bad_address = ((opcode == OP_REG_WRITE) || (opcode == OP_REG_READ)) && (address > ADDR_ALIGN_PEAK_MAIN || (opcode == OP_REG_WRITE && address == ADDR_ID));
  assign bad_value = (opcode == OP_REG_WRITE) && (address >= ADDR_ALIGN_MAIN_AP) && (data > 32'(ALIGN_DEPTH));

  always_comb begin
    if (!cfg_accept) begin
      code = CODE_REJECTED;
    end else if (bad_opcode) begin
      code = CODE_BAD_OPCODE;
    end else if (bad_address) begin
      code = CODE_BAD_ADDRESS;
    end else if (bad_value) begin
      code = CODE_BAD_VALUE;
    end else begin
      code = CODE_OK;
    end
  end

  logic packet_ok;
  logic reg_write;
  logic reg_read;
  logic table_access;
  logic table_read;

  assign packet_ok = cfg_valid && code == CODE_OK;
  assign reg_write = packet_ok && opcode == OP_REG_WRITE;
  assign reg_read = packet_ok && opcode == OP_REG_READ;
  assign table_access = packet_ok && (opcode == OP_TABLE_WRITE || opcode == OP_TABLE_READ);
  assign table_read = packet_ok && opcode == OP_TABLE_READ;

  logic [3:0] error_set;
  logic [3:0] error_clear;
  logic [3:0] error_bits;

  assign error_set[0] = cfg_valid && code == CODE_REJECTED;
  assign error_set[1] = cfg_valid && code == CODE_BAD_OPCODE;
  assign error_set[2] = cfg_valid && code == CODE_BAD_ADDRESS;
  assign error_set[3] = cfg_valid && code == CODE_BAD_VALUE;

  assign error_clear = (reg_write && address == ADDR_ERROR) ? data[3:0] : 4'd0;

  // clip bits
  // The clip pulses arrive while the unit gate is closed, so the two bits have a gate of
  // their own, and their sticky update does not wait for a packet.
  logic [1:0] clip_clear;
  logic [1:0] clip_bits;
  logic clip_clk;

  assign clip_clear = (reg_write && address == ADDR_ERROR) ? data[5:4] : 2'd0;

  dtx_clock_gate u_clip_gate (
      .clk        (clk),
      .enable     (reset_local | (|clip_pulse) | unit_enable),
      .test_enable(scan_en),
      .gated_clk  (clip_clk)
  );

  always_ff @(posedge clip_clk) begin
    if (reset_local) begin
      clip_bits <= 2'd0;
    end else begin
      clip_bits <= (clip_bits & ~clip_clear) | clip_pulse;
    end
  end

  // peak seen
  // The stage-12 flags of the peaking tables arrive while the unit gate is closed, so the bit
  // has a gate of its own, which a set opens only while the bit is still 0.
  logic peak_set;
  logic peak_clear;
  logic peak_seen;
  logic peak_clk;

  assign peak_set = peak_active_any;
  assign peak_clear = reg_write && address == ADDR_ERROR && data[6];

  dtx_clock_gate u_peak_gate (
      .clk        (clk),
      .enable     (reset_local | unit_enable | (peak_set & ~peak_seen)),
      .test_enable(scan_en),
      .gated_clk  (peak_clk)
  );

  always_ff @(posedge peak_clk) begin
    if (reset_local) begin
      peak_seen <= 1'b0;
    end else begin
      peak_seen <= peak_set | (peak_seen & ~peak_clear);
    end
  end

  // registers
  logic [31:0] nco_fcw;
  logic [31:0] nco_phase;
  logic [6:0] align_peak_ap;

  always_ff @(posedge unit_clk) begin
    if (reset_local) begin
      mute <= 1'b0;
      error_bits <= 4'd0;
      transition <= 12'd4095;
      nco_fcw <= 32'd0;
      nco_phase <= 32'd0;
      align_main_ap <= 7'd0;
      align_peak_ap <= 7'd0;
      align_peak_main <= 7'd0;
    end else if (cfg_valid) begin
      error_bits <= (error_bits & ~error_clear) | error_set;
      if (reg_write) begin
        case (address)
          ADDR_CONTROL: mute <= data[0];
          ADDR_TRANSITION: transition <= data[11:0];
          ADDR_NCO_FCW: nco_fcw <= data;
          ADDR_NCO_PHASE: nco_phase <= data;
          ADDR_ALIGN_MAIN_AP: align_main_ap <= data[6:0];
          ADDR_ALIGN_PEAK_AP: align_peak_ap <= data[6:0];
          ADDR_ALIGN_PEAK_MAIN: align_peak_main <= data[6:0];
          default: ;
        endcase
      end
    end
  end

  // peaking amplitude decode
  // Only the peaking amplitude line takes its decode from registers, because its two-term sum
  // ended the short paths out of both peaking alignments. The one-term lines keep their slack
  // with the decode in front of them and are decoded at the top. These registers load with the
  // alignment registers, at the same edge and from the same write data, and the sum takes the
  // written value and the other peaking alignment.
  logic [6:0] align_written;
  logic [6:0] align_other_peak;
  logic peak_amp_load;

  assign align_written = reset_local ? 7'd0 : data[6:0];

  // PEAK_MAIN (08h) and PEAK_AP (07h), the two writes that load the sum, differ in address
  // bit 3, which picks the other term at once instead of behind the address decode.
  assign align_other_peak = reset_local ? 7'd0 : address[3] ? align_peak_ap : align_peak_main;

  assign peak_amp_load = reset_local || (reg_write && (address == ADDR_ALIGN_PEAK_MAIN || address == ADDR_ALIGN_PEAK_AP));

  logic                      two_term_bypass;
  logic [1:0]                two_term_lanes;
  logic [TWO_TERM_WIDTH-1:0] two_term_beats;
  logic [TWO_TERM_WIDTH-1:0] two_term_near_wrap;
  logic [TWO_TERM_WIDTH-1:0] two_term_far_wrap;

  dtx_align_decode #(
      .ALIGN_DEPTH(ALIGN_DEPTH),
      .DELAY_TERMS(2)
  ) two_term_decode (
      .delay_first (align_written),
      .delay_second(align_other_peak),
      .bypass      (two_term_bypass),
      .lanes       (two_term_lanes),
      .beats       (two_term_beats),
      .near_wrap   (two_term_near_wrap),
      .far_wrap    (two_term_far_wrap)
  );

  always_ff @(posedge unit_clk) begin
    if (peak_amp_load) begin
      peak_amp_bypass <= two_term_bypass;
      peak_amp_lanes <= two_term_lanes;
      peak_amp_beats <= two_term_beats;
      peak_amp_near_wrap <= two_term_near_wrap;
      peak_amp_far_wrap <= two_term_far_wrap;
    end
  end

  // the line's row pointers load with these registers at a write, at an edge the unit gate passes
  assign peak_amp_next_load = peak_amp_load & ~reset_local;
  assign peak_amp_next_enable = unit_enable;
  assign peak_amp_next_beats = two_term_beats;
  assign peak_amp_next_near_wrap = two_term_near_wrap;
  assign peak_amp_next_far_wrap = two_term_far_wrap;

  // requests to the nco and the tables
  always_ff @(posedge unit_clk) begin
    if (reset_local) begin
      nco_fcw_load <= 1'b0;
      nco_phase_load <= 1'b0;
      cfg_tab_open <= 2'b00;
      cfg_tab_we <= 1'b0;
    end else begin
      nco_fcw_load <= reg_write && address == ADDR_NCO_FCW;
      nco_phase_load <= reg_write && address == ADDR_NCO_PHASE;
      cfg_tab_open <= {table_access & branch, table_access & ~branch};
      cfg_tab_we <= table_access && opcode == OP_TABLE_WRITE;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (cfg_valid) begin
      nco_value <= data;
      cfg_tab_index <= address;
      cfg_tab_wdata <= cfg_word[71:16];
    end
  end

  // register read
  logic [31:0] read_value;

  always_comb begin
    case (address)
      ADDR_ID: read_value = ID_VALUE;
      ADDR_CONTROL: read_value = {31'd0, mute};
      ADDR_ERROR: read_value = {25'd0, peak_seen, clip_bits, error_bits};
      ADDR_TRANSITION: read_value = {20'd0, transition};
      ADDR_NCO_FCW: read_value = nco_fcw;
      ADDR_NCO_PHASE: read_value = nco_phase;
      ADDR_ALIGN_MAIN_AP: read_value = {25'd0, align_main_ap};
      ADDR_ALIGN_PEAK_AP: read_value = {25'd0, align_peak_ap};
      ADDR_ALIGN_PEAK_MAIN: read_value = {25'd0, align_peak_main};
      default: read_value = 32'd0;
    endcase
  end

  // status delay line, so that every word leaves at p + 8
  logic [6:2][3:0] status_code;
  logic [5:2][15:0] status_register_data;
  logic [5:2] status_table_read;
  logic [5:2] status_half;
  logic [5:2] status_branch;
  logic [5:2][1:0] status_lane;
  logic [27:0] read_data;
  logic [31:0] status_word;

  always_ff @(posedge unit_clk) begin
    if (reset_local) begin
      status_valid <= '0;
    end else begin
      status_valid <= {status_valid[6:2], cfg_valid};
    end
  end

  always_ff @(posedge unit_clk) begin
    status_code <= {status_code[5:2], code};
    status_register_data <= {status_register_data[4:2], reg_read ? (half ? read_value[31:16] : read_value[15:0]) : 16'd0};
    status_table_read <= {status_table_read[4:2], table_read};
    status_half <= {status_half[4:2], half};
    status_branch <= {status_branch[4:2], branch};
    status_lane <= {status_lane[4:2], lane};
  end

  // table read data, lane copy chosen at p + 6
  logic [223:0] branch_data;
  logic [55:0] lane_data;

  assign branch_data = status_branch[5] ? tab_rdata_peak : tab_rdata_main;
  assign lane_data = branch_data[56*status_lane[5]+:56];

  always_ff @(posedge unit_clk) begin
    if (status_table_read[5]) begin
      read_data <= status_half[5] ? lane_data[55:28] : lane_data[27:0];
    end else begin
      read_data <= {12'd0, status_register_data[5]};
    end
  end

  always_ff @(posedge unit_clk) begin
    status_word <= {status_code[6], read_data};
  end

  // status output
  logic status_out;

  always_ff @(posedge unit_clk) begin
    if (reset_local) begin
      status_out <= 1'b0;
      st_data <= 32'd0;
    end else begin
      status_out <= status_valid[7];
      if (status_valid[7]) begin
        st_data <= status_word;
      end
    end
  end

  assign st_valid = status_out & rst_sync_n;

endmodule
