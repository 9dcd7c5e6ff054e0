// -----------------------------------------------------------------------------
// timc_adapt.sv     block LMS adaptation of the correction taps
// -----------------------------------------------------------------------------

module timc_adapt #(
  parameter int TAPS = 3
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,
  input  logic                 stream_valid,
  input  logic [127:0]         stream_data,
  input  logic                 stream_block_start,
  output logic [8*TAPS*12-1:0] shadow_taps,
  output logic                 swap_armed,
  input  logic                 swap_fire,
  input  logic                 adapt_en,
  input  logic                 freeze,
  input  logic [5:0]           step,
  input  logic                 commit,
  input  logic                 bus_req,
  input  logic                 bus_we,
  input  logic [9:0]           bus_addr,
  input  logic [31:0]          bus_wdata,
  input  logic [9:0]           buf_addr,
  output logic                 bus_ack,
  output logic [31:0]          bus_rdata,
  output logic                 engine_busy,
  output logic [7:0]           generation,
  output logic [15:0]          adapt_cycles,
  output logic [31:0]          bank_status,
  output logic                 block_done,
  output logic                 capture_abort
);

  // Capture and banks
  logic                 capture_write;
  logic                 capture_bank;
  logic [7:0]           capture_word;
  logic [1:0]           bank_full;
  logic [1:0]           bank_filling;
  logic [1:0]           bank_read;
  logic [15:0]          bank_tags;
  logic [15:0]          engine_timer;

  // Engine status
  logic                 engine_reading;
  logic                 engine_bank;
  logic                 engine_release;

  // Streams
  logic                 snap_read;
  logic [7:0]           snap_word;
  logic [2:0]           snap_lane;
  logic                 snap_lane_valid;
  logic                 buffer_read;
  logic                 buffer_read_regressor;
  logic [7:0]           buffer_word;
  logic [2:0]           buffer_lane;
  logic                 buffer_lane_valid;
  logic                 sample_enable;
  logic [15:0]          snap_sample;
  logic                 source_from_snap;
  logic [15:0]          source_sample;

  // Filter and results
  logic                 filter_enable;
  logic [15:0]          filter_source;
  logic [15:0]          filter_result;
  logic                 result_write;
  logic [2:0]           result_lane;
  logic [15:0]          result_data;
  logic                 buffer_write;
  logic                 buffer_write_regressor;
  logic [7:0]           buffer_write_word;

  // Correlation
  logic                 correlate_enable;
  logic                 operand_valid;
  logic [2:0]           operand_phase;
  logic [15:0]          operand_regressor;
  logic [1:0]           correlate_tap;
  logic                 accumulator_clear;
  logic [39:0]          accumulator_selected;
  logic [8*TAPS*40-1:0] accumulators;

  // Master sweeps
  logic                 sweep_issue;
  logic [2:0]           sweep_phase;
  logic [1:0]           sweep_tap;
  logic                 sum_mode;
  logic                 subtract_mode;
  logic                 add_mode;
  logic                 correct;
  logic                 reference_load;
  logic                 engine_load;
  logic [8*TAPS*24-1:0] masters;

  // Register port
  logic                 master_write;
  logic [2:0]           master_phase;
  logic [1:0]           master_tap;
  logic [23:0]          master_data;
  logic                 port_read;
  logic [1:0]           port_pair;
  logic                 port_done;
  logic [31:0]          port_data;

  assign bank_status = {bank_tags[15:8], bank_tags[7:0], 5'd0, bank_read[1], bank_filling[1], bank_full[1], 5'd0, bank_read[0], bank_filling[0], bank_full[0]};

  // The engine reads u_snap0 only
  assign engine_bank = 1'b0;

  timc_capture u_capture (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .stream_valid       (stream_valid),
    .stream_block_start (stream_block_start),
    .adapt_en           (adapt_en),
    .freeze             (freeze),
    .generation         (generation),
    .swap_fire          (swap_fire),
    .engine_reading     (engine_reading),
    .engine_bank        (engine_bank),
    .engine_release     (engine_release),
    .capture_write      (capture_write),
    .capture_bank       (capture_bank),
    .capture_word       (capture_word),
    .bank_full          (bank_full),
    .bank_filling       (bank_filling),
    .bank_read          (bank_read),
    .bank_tags          (bank_tags),
    .engine_timer       (engine_timer),
    .capture_abort      (capture_abort)
  );

  timc_engine #(
    .TAPS (TAPS)
  ) u_engine (
    .clk                    (clk),
    .rst                    (rst),
    .scan_en                (scan_en),
    .adapt_en               (adapt_en),
    .swap_armed             (swap_armed),
    .generation             (generation),
    .bank_full              (bank_full),
    .bank_tags              (bank_tags),
    .engine_timer           (engine_timer),
    .engine_busy            (engine_busy),
    .engine_reading         (engine_reading),
    .engine_release         (engine_release),
    .block_done             (block_done),
    .adapt_cycles           (adapt_cycles),
    .snap_read              (snap_read),
    .snap_word              (snap_word),
    .snap_lane              (snap_lane),
    .snap_lane_valid        (snap_lane_valid),
    .buffer_read            (buffer_read),
    .buffer_read_regressor  (buffer_read_regressor),
    .buffer_word            (buffer_word),
    .buffer_lane            (buffer_lane),
    .buffer_lane_valid      (buffer_lane_valid),
    .sample_enable          (sample_enable),
    .source_from_snap       (source_from_snap),
    .source_sample          (source_sample),
    .filter_enable          (filter_enable),
    .filter_source          (filter_source),
    .filter_result          (filter_result),
    .result_write           (result_write),
    .result_lane            (result_lane),
    .result_data            (result_data),
    .buffer_write           (buffer_write),
    .buffer_write_regressor (buffer_write_regressor),
    .buffer_write_word      (buffer_write_word),
    .correlate_enable       (correlate_enable),
    .operand_valid          (operand_valid),
    .operand_phase          (operand_phase),
    .operand_regressor      (operand_regressor),
    .correlate_tap          (correlate_tap),
    .accumulator_clear      (accumulator_clear),
    .sweep_issue            (sweep_issue),
    .sweep_phase            (sweep_phase),
    .sweep_tap              (sweep_tap),
    .sum_mode               (sum_mode),
    .subtract_mode          (subtract_mode),
    .add_mode               (add_mode),
    .correct                (correct),
    .reference_load         (reference_load),
    .engine_load            (engine_load)
  );

  timc_buffers u_buffers (
    .clk                    (clk),
    .rst                    (rst),
    .scan_en                (scan_en),
    .capture_write          (capture_write),
    .capture_bank           (capture_bank),
    .capture_word           (capture_word),
    .stream_data            (stream_data),
    .snap_read              (snap_read),
    .snap_word              (snap_word),
    .snap_lane              (snap_lane),
    .snap_lane_valid        (snap_lane_valid),
    .buffer_read            (buffer_read),
    .buffer_read_regressor  (buffer_read_regressor),
    .buffer_word            (buffer_word),
    .buffer_lane            (buffer_lane),
    .buffer_lane_valid      (buffer_lane_valid),
    .sample_enable          (sample_enable),
    .source_from_snap       (source_from_snap),
    .result_write           (result_write),
    .result_lane            (result_lane),
    .result_data            (result_data),
    .buffer_write           (buffer_write),
    .buffer_write_regressor (buffer_write_regressor),
    .buffer_write_word      (buffer_write_word),
    .port_read              (port_read),
    .port_pair              (port_pair),
    .buf_addr               (buf_addr),
    .snap_sample            (snap_sample),
    .source_sample          (source_sample),
    .port_done              (port_done),
    .port_data              (port_data)
  );

  timc_band_filter u_filter (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (filter_enable),
    .source  (filter_source),
    .result  (filter_result)
  );

  timc_correlator #(
    .TAPS (TAPS)
  ) u_correlator (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .enable        (correlate_enable),
    .operand_valid (operand_valid),
    .operand_phase (operand_phase),
    .sample        (snap_sample),
    .regressor     (operand_regressor),
    .tap           (correlate_tap),
    .clear         (accumulator_clear),
    .update_select (subtract_mode | add_mode),
    .update_phase  (sweep_phase),
    .update_tap    (sweep_tap),
    .selected      (accumulator_selected),
    .accumulators  (accumulators)
  );

  timc_master #(
    .TAPS (TAPS)
  ) u_master (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .write          (master_write),
    .write_phase    (master_phase),
    .write_tap      (master_tap),
    .write_data     (master_data),
    .commit         (commit),
    .sweep_issue    (sweep_issue),
    .sweep_phase    (sweep_phase),
    .sweep_tap      (sweep_tap),
    .sum_mode       (sum_mode),
    .subtract_mode  (subtract_mode),
    .add_mode       (add_mode),
    .correct        (correct),
    .reference_load (reference_load),
    .engine_load    (engine_load),
    .accumulator    (accumulator_selected),
    .step           (step),
    .swap_fire      (swap_fire),
    .masters        (masters),
    .shadow_taps    (shadow_taps),
    .swap_armed     (swap_armed),
    .generation     (generation)
  );

  timc_adapt_bus #(
    .TAPS (TAPS)
  ) u_bus (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .bus_req      (bus_req),
    .bus_we       (bus_we),
    .bus_addr     (bus_addr),
    .bus_wdata    (bus_wdata),
    .masters      (masters),
    .shadow_taps  (shadow_taps),
    .accumulators (accumulators),
    .port_done    (port_done),
    .port_data    (port_data),
    .master_write (master_write),
    .master_phase (master_phase),
    .master_tap   (master_tap),
    .master_data  (master_data),
    .port_read    (port_read),
    .port_pair    (port_pair),
    .bus_ack      (bus_ack),
    .bus_rdata    (bus_rdata)
  );

endmodule
