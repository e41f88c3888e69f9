// Lancers-OC top level

module lancers_oc (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          hclk,
  input  logic          hresetn,
  input  logic          test_mode,
  input  logic          scan_en,
  input  logic [76:0]   scan_in,
  output logic [76:0]   scan_out,
  input  logic          ld_valid,
  output logic          ld_ready,
  input  logic [2:0]    ld_tag,
  input  logic [3:0]    ld_warp,
  input  logic [4:0]    ld_register,
  input  logic [31:0]   ld_mask,
  input  logic          lr_valid,
  output logic          lr_ready,
  input  logic [2:0]    lr_tag,
  input  logic [2:0]    lr_half_row,
  input  logic [15:0]   lr_mask,
  input  logic [511:0]  lr_data,
  output logic          sb_valid,
  output logic [2:0]    sb_tag,
  output logic [3:0]    sb_warp,
  output logic [4:0]    sb_register,
  input  logic          op_valid,
  output logic          op_ready,
  input  logic [3:0]    op_warp,
  input  logic [4:0]    op_source0,
  input  logic [4:0]    op_source1,
  input  logic [4:0]    op_source2,
  input  logic [2:0]    op_use,
  input  logic [5:0]    op_id,
  output logic [1:0]    op_read_valid,
  output logic [11:0]   op_read_id,
  output logic [1:0]    op_read_half,
  output logic          dsp_valid,
  output logic [5:0]    dsp_id,
  output logic          dsp_half,
  output logic [1535:0] dsp_data,
  output logic          alarm,
  input  logic          hsel,
  input  logic [11:0]   haddr,
  input  logic [1:0]    htrans,
  input  logic          hwrite,
  input  logic [2:0]    hsize,
  input  logic [2:0]    hburst,
  input  logic [3:0]    hprot,
  input  logic [31:0]   hwdata,
  input  logic          hready,
  output logic [31:0]   hrdata,
  output logic          hreadyout,
  output logic          hresp
);

  logic             core_reset_n;
  logic             core_reset_fabric_n;
  logic             fabric_reset_n;
  logic             fabric_reset_core_n;
  logic             fabric_released;

  logic             beat_valid;
  logic [2:0]       beat_tag;
  logic [2:0]       beat_half_row;
  logic [15:0]      beat_mask;
  logic [511:0]     beat_data;

  logic             allocation_valid;
  logic [2:0]       allocation_tag;
  logic [3:0]       allocation_warp;
  logic [4:0]       allocation_base;
  logic [31:0]      allocation_mask;

  logic             staging_write_enable;
  logic [5:0]       staging_write_address;
  logic [15:0]      staging_write_lanes;
  logic [511:0]     staging_read_data;

  logic             ready_valid;
  logic [1:0]       ready_bank;
  logic [5:0]       ready_index;
  logic [31:0]      tag_warp;
  logic [23:0]      tag_quad;
  logic [255:0]     tag_mask;
  logic             pick_valid;
  logic [5:0]       pick_index;

  logic [3:0]       wr_valid;
  logic [15:0]      wr_row;
  logic [31:0]      wr_mask;
  logic [5:0]       wr_tag;
  logic [1023:0]    wr_data;
  logic [3:0]       wr_credit;
  logic [3:0]       commit_valid;
  logic [11:0]      commit_tag;

  logic [3:0]       bank_read_valid;
  logic [31:0]      bank_read_row;
  logic [2047:0]    bank_read_data;
  logic [3:0]       bank_read_hold;
  logic [3:0]       bank_ready;
  logic             banks_ready;

  logic             req_valid;
  logic             req_ready;
  logic [3:0]       req_warp;
  logic [4:0]       req_source0;
  logic [4:0]       req_source1;
  logic [4:0]       req_source2;
  logic [2:0]       req_use;
  logic [5:0]       req_id;
  logic [1:0]       collector_read_valid;
  logic [11:0]      collector_read_id;
  logic [1:0]       collector_read_half;

  logic             request;
  logic [3:0]       request_address;
  logic             request_write;
  logic [31:0]      request_data;
  logic             acknowledge;
  logic [31:0]      acknowledge_data;

  logic             beat_unallocated;
  logic             lane_unexpected;
  logic             lane_repeated;
  logic             tag_in_use;

  logic [3:0]       write_age;
  logic [3:0]       inject_arm;
  logic [2:0]       inject_pair;
  logic [6:0]       inject_bit0;
  logic [6:0]       inject_bit1;
  logic             inject_double;
  logic             inject_renew;
  logic [3:0]       inject_done;
  logic [3:0]       count_clear;
  logic [63:0]      single_count;
  logic [63:0]      double_count;
  logic [3:0]       single_hit;
  logic [3:0]       double_hit;

  logic             monitor_enable;
  logic [7:0]       droop_limit;
  logic [7:0]       temp_limit;
  logic             monitor_alarm;
  logic [7:0]       monitor_droop;
  logic [7:0]       monitor_temp;
  logic             alarm_seen;
  logic [7:0]       droop_reading;
  logic [7:0]       temp_reading;

  // Resets
  reset_control u_reset_control (
    .clk                 (clk),
    .hclk                (hclk),
    .rst_n               (rst_n),
    .hresetn             (hresetn),
    .test_mode           (test_mode),
    .core_reset_n        (core_reset_n),
    .core_reset_fabric_n (core_reset_fabric_n),
    .fabric_reset_n      (fabric_reset_n),
    .fabric_reset_core_n (fabric_reset_core_n),
    .fabric_released     (fabric_released)
  );

  // Load return and allocation inputs
  load_return_input u_load_return_input (
    .clk           (clk),
    .reset_n       (core_reset_n),
    .lr_valid      (lr_valid),
    .lr_tag        (lr_tag),
    .lr_half_row   (lr_half_row),
    .lr_mask       (lr_mask),
    .lr_data       (lr_data),
    .lr_ready      (lr_ready),
    .beat_valid    (beat_valid),
    .beat_tag      (beat_tag),
    .beat_half_row (beat_half_row),
    .beat_mask     (beat_mask),
    .beat_data     (beat_data)
  );

  assign banks_ready = &bank_ready;

  load_allocation_input u_load_allocation_input (
    .clk              (clk),
    .reset_n          (core_reset_n),
    .banks_ready      (banks_ready),
    .ld_valid         (ld_valid),
    .ld_tag           (ld_tag),
    .ld_warp          (ld_warp),
    .ld_register      (ld_register),
    .ld_mask          (ld_mask),
    .ld_ready         (ld_ready),
    .allocation_valid (allocation_valid),
    .allocation_tag   (allocation_tag),
    .allocation_warp  (allocation_warp),
    .allocation_base  (allocation_base),
    .allocation_mask  (allocation_mask)
  );

  // Staging, tracking and the write bus
  staging_buffer u_staging_buffer (
    .clk           (clk),
    .write_enable  (staging_write_enable),
    .write_address (staging_write_address),
    .write_lanes   (staging_write_lanes),
    .write_data    (beat_data),
    .read_enable   (pick_valid),
    .read_address  (pick_index),
    .read_data     (staging_read_data)
  );

  completion_tracker u_completion_tracker (
    .clk                   (clk),
    .reset_n               (core_reset_n),
    .allocation_valid      (allocation_valid),
    .allocation_tag        (allocation_tag),
    .allocation_warp       (allocation_warp),
    .allocation_base       (allocation_base),
    .allocation_mask       (allocation_mask),
    .beat_valid            (beat_valid),
    .beat_tag              (beat_tag),
    .beat_half_row         (beat_half_row),
    .beat_mask             (beat_mask),
    .commit_valid          (commit_valid),
    .commit_tag            (commit_tag),
    .staging_write_enable  (staging_write_enable),
    .staging_write_address (staging_write_address),
    .staging_write_lanes   (staging_write_lanes),
    .ready_valid           (ready_valid),
    .ready_bank            (ready_bank),
    .ready_index           (ready_index),
    .tag_warp              (tag_warp),
    .tag_quad              (tag_quad),
    .tag_mask              (tag_mask),
    .sb_valid              (sb_valid),
    .sb_tag                (sb_tag),
    .sb_warp               (sb_warp),
    .sb_register           (sb_register),
    .beat_unallocated      (beat_unallocated),
    .lane_unexpected       (lane_unexpected),
    .lane_repeated         (lane_repeated),
    .tag_in_use            (tag_in_use)
  );

  writer u_writer (
    .clk               (clk),
    .reset_n           (core_reset_n),
    .ready_valid       (ready_valid),
    .ready_bank        (ready_bank),
    .ready_index       (ready_index),
    .tag_warp          (tag_warp),
    .tag_quad          (tag_quad),
    .tag_mask          (tag_mask),
    .wr_credit         (wr_credit),
    .staging_read_data (staging_read_data),
    .pick_valid        (pick_valid),
    .pick_index        (pick_index),
    .wr_valid          (wr_valid),
    .wr_row            (wr_row),
    .wr_mask           (wr_mask),
    .wr_tag            (wr_tag),
    .wr_data           (wr_data)
  );

  // Banks
  rf_bank u_bank0 (
    .clk           (clk),
    .rst_n         (core_reset_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[11:0]),
    .scan_out      (scan_out[11:0]),
    .wr_valid      (wr_valid[0]),
    .wr_row        (wr_row[7:0]),
    .wr_mask       (wr_mask[15:0]),
    .wr_tag        (wr_tag[2:0]),
    .wr_data       (wr_data[511:0]),
    .wr_credit     (wr_credit[0]),
    .commit_valid  (commit_valid[0]),
    .commit_tag    (commit_tag[2:0]),
    .rd_valid      (bank_read_valid[0]),
    .rd_row        (bank_read_row[7:0]),
    .rd_data       (bank_read_data[511:0]),
    .rd_hold       (bank_read_hold[0]),
    .ready         (bank_ready[0]),
    .inject_arm    (inject_arm[0]),
    .inject_pair   (inject_pair),
    .inject_bit0   (inject_bit0),
    .inject_bit1   (inject_bit1),
    .inject_double (inject_double),
    .inject_renew  (inject_renew),
    .inject_done   (inject_done[0]),
    .count_clear   (count_clear[0]),
    .single_count  (single_count[15:0]),
    .double_count  (double_count[15:0]),
    .single_hit    (single_hit[0]),
    .double_hit    (double_hit[0]),
    .write_age     (write_age)
  );

  rf_bank u_bank1 (
    .clk           (clk),
    .rst_n         (core_reset_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[23:12]),
    .scan_out      (scan_out[23:12]),
    .wr_valid      (wr_valid[1]),
    .wr_row        (wr_row[15:8]),
    .wr_mask       (wr_mask[31:16]),
    .wr_tag        (wr_tag[5:3]),
    .wr_data       (wr_data[1023:512]),
    .wr_credit     (wr_credit[1]),
    .commit_valid  (commit_valid[1]),
    .commit_tag    (commit_tag[5:3]),
    .rd_valid      (bank_read_valid[1]),
    .rd_row        (bank_read_row[15:8]),
    .rd_data       (bank_read_data[1023:512]),
    .rd_hold       (bank_read_hold[1]),
    .ready         (bank_ready[1]),
    .inject_arm    (inject_arm[1]),
    .inject_pair   (inject_pair),
    .inject_bit0   (inject_bit0),
    .inject_bit1   (inject_bit1),
    .inject_double (inject_double),
    .inject_renew  (inject_renew),
    .inject_done   (inject_done[1]),
    .count_clear   (count_clear[1]),
    .single_count  (single_count[31:16]),
    .double_count  (double_count[31:16]),
    .single_hit    (single_hit[1]),
    .double_hit    (double_hit[1]),
    .write_age     (write_age)
  );

  rf_bank u_bank2 (
    .clk           (clk),
    .rst_n         (core_reset_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[35:24]),
    .scan_out      (scan_out[35:24]),
    .wr_valid      (wr_valid[2]),
    .wr_row        (wr_row[7:0]),
    .wr_mask       (wr_mask[15:0]),
    .wr_tag        (wr_tag[2:0]),
    .wr_data       (wr_data[511:0]),
    .wr_credit     (wr_credit[2]),
    .commit_valid  (commit_valid[2]),
    .commit_tag    (commit_tag[8:6]),
    .rd_valid      (bank_read_valid[2]),
    .rd_row        (bank_read_row[23:16]),
    .rd_data       (bank_read_data[1535:1024]),
    .rd_hold       (bank_read_hold[2]),
    .ready         (bank_ready[2]),
    .inject_arm    (inject_arm[2]),
    .inject_pair   (inject_pair),
    .inject_bit0   (inject_bit0),
    .inject_bit1   (inject_bit1),
    .inject_double (inject_double),
    .inject_renew  (inject_renew),
    .inject_done   (inject_done[2]),
    .count_clear   (count_clear[2]),
    .single_count  (single_count[47:32]),
    .double_count  (double_count[47:32]),
    .single_hit    (single_hit[2]),
    .double_hit    (double_hit[2]),
    .write_age     (write_age)
  );

  rf_bank u_bank3 (
    .clk           (clk),
    .rst_n         (core_reset_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[47:36]),
    .scan_out      (scan_out[47:36]),
    .wr_valid      (wr_valid[3]),
    .wr_row        (wr_row[15:8]),
    .wr_mask       (wr_mask[31:16]),
    .wr_tag        (wr_tag[5:3]),
    .wr_data       (wr_data[1023:512]),
    .wr_credit     (wr_credit[3]),
    .commit_valid  (commit_valid[3]),
    .commit_tag    (commit_tag[11:9]),
    .rd_valid      (bank_read_valid[3]),
    .rd_row        (bank_read_row[31:24]),
    .rd_data       (bank_read_data[2047:1536]),
    .rd_hold       (bank_read_hold[3]),
    .ready         (bank_ready[3]),
    .inject_arm    (inject_arm[3]),
    .inject_pair   (inject_pair),
    .inject_bit0   (inject_bit0),
    .inject_bit1   (inject_bit1),
    .inject_double (inject_double),
    .inject_renew  (inject_renew),
    .inject_done   (inject_done[3]),
    .count_clear   (count_clear[3]),
    .single_count  (single_count[63:48]),
    .double_count  (double_count[63:48]),
    .single_hit    (single_hit[3]),
    .double_hit    (double_hit[3]),
    .write_age     (write_age)
  );

  // Operand requests and the collector
  issue_interface u_issue_interface (
    .clk           (clk),
    .reset_n       (core_reset_n),
    .banks_ready   (banks_ready),
    .op_valid      (op_valid),
    .op_warp       (op_warp),
    .op_source0    (op_source0),
    .op_source1    (op_source1),
    .op_source2    (op_source2),
    .op_use        (op_use),
    .op_id         (op_id),
    .op_ready      (op_ready),
    .req_valid     (req_valid),
    .req_ready     (req_ready),
    .req_warp      (req_warp),
    .req_source0   (req_source0),
    .req_source1   (req_source1),
    .req_source2   (req_source2),
    .req_use       (req_use),
    .req_id        (req_id),
    .read_valid    (collector_read_valid),
    .read_id       (collector_read_id),
    .read_half     (collector_read_half),
    .op_read_valid (op_read_valid),
    .op_read_id    (op_read_id),
    .op_read_half  (op_read_half)
  );

  // The collector's last two chains take scan bits 75 and 76, after the top's own chains on 64 to 74.
  operand_collector u_collector (
    .clk         (clk),
    .rst_n       (core_reset_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     ({scan_in[76:75], scan_in[63:48]}),
    .scan_out    ({scan_out[76:75], scan_out[63:48]}),
    .req_valid   (req_valid),
    .req_ready   (req_ready),
    .req_warp    (req_warp),
    .req_source0 (req_source0),
    .req_source1 (req_source1),
    .req_source2 (req_source2),
    .req_use     (req_use),
    .req_id      (req_id),
    .read_valid  (collector_read_valid),
    .read_id     (collector_read_id),
    .read_half   (collector_read_half),
    .rd_valid    (bank_read_valid),
    .rd_row      (bank_read_row),
    .rd_data     (bank_read_data),
    .rd_hold     (bank_read_hold),
    .dsp_valid   (dsp_valid),
    .dsp_id      (dsp_id),
    .dsp_half    (dsp_half),
    .dsp_data    (dsp_data)
  );

  // Control registers across the two clocks
  ahb_slave u_ahb_slave (
    .hclk             (hclk),
    .reset_n          (fabric_reset_n),
    .released         (fabric_released),
    .core_running     (core_reset_fabric_n),
    .hsel             (hsel),
    .haddr            (haddr),
    .htrans           (htrans),
    .hwrite           (hwrite),
    .hsize            (hsize),
    .hwdata           (hwdata),
    .hready           (hready),
    .hrdata           (hrdata),
    .hreadyout        (hreadyout),
    .hresp            (hresp),
    .request          (request),
    .request_address  (request_address),
    .request_write    (request_write),
    .request_data     (request_data),
    .acknowledge      (acknowledge),
    .acknowledge_data (acknowledge_data)
  );

  control_registers u_control_registers (
    .clk              (clk),
    .reset_n          (core_reset_n),
    .fabric_reset_n   (fabric_reset_core_n),
    .request          (request),
    .request_address  (request_address),
    .request_write    (request_write),
    .request_data     (request_data),
    .acknowledge      (acknowledge),
    .read_data        (acknowledge_data),
    .single_count     (single_count),
    .double_count     (double_count),
    .single_hit       (single_hit),
    .double_hit       (double_hit),
    .inject_done      (inject_done),
    .beat_unallocated (beat_unallocated),
    .lane_unexpected  (lane_unexpected),
    .lane_repeated    (lane_repeated),
    .tag_in_use       (tag_in_use),
    .alarm_seen       (alarm_seen),
    .droop_reading    (droop_reading),
    .temp_reading     (temp_reading),
    .write_age        (write_age),
    .inject_arm       (inject_arm),
    .inject_pair      (inject_pair),
    .inject_bit0      (inject_bit0),
    .inject_bit1      (inject_bit1),
    .inject_double    (inject_double),
    .inject_renew     (inject_renew),
    .count_clear      (count_clear),
    .monitor_enable   (monitor_enable),
    .droop_limit      (droop_limit),
    .temp_limit       (temp_limit)
  );

  // Droop and thermal monitor
  droop_thermal_monitor u_monitor (
    .clk         (clk),
    .enable      (monitor_enable),
    .droop_limit (droop_limit),
    .temp_limit  (temp_limit),
    .alarm       (monitor_alarm),
    .droop       (monitor_droop),
    .temp        (monitor_temp)
  );

  monitor_interface u_monitor_interface (
    .clk           (clk),
    .reset_n       (core_reset_n),
    .monitor_alarm (monitor_alarm),
    .monitor_droop (monitor_droop),
    .monitor_temp  (monitor_temp),
    .alarm         (alarm),
    .alarm_seen    (alarm_seen),
    .droop_reading (droop_reading),
    .temp_reading  (temp_reading)
  );

  // The flow stitches the top's own chain
  assign scan_out[74:64] = 11'd0;

endmodule
