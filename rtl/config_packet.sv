// Configuration packet parser

module config_packet (
  input  logic        clk,
  input  logic        rst_n,

  // Packet words and boundaries
  input  logic        word_valid,
  input  logic [13:0] word,
  input  logic        word_lost,
  input  logic        packet_end,

  // Settings for the next frame start
  output logic [10:0] next_width,
  output logic [12:0] next_height,
  output logic [7:0]  next_alarm_thr,
  output logic [7:0]  next_clear_thr,

  // Commands and faults
  output logic        ev_bad_packet,
  output logic        cfg_clear,
  output logic        cfg_status_req
);

  localparam logic [9:0]  KEY = 10'h1E5;
  localparam logic [13:0] CHECK_INVERT = 14'h3FFF;

  logic        packet_open;
  logic [2:0]  word_index;
  logic        complete;
  logic        faulty;
  logic        out_of_range;
  logic [13:0] check;
  logic [2:0]  command;
  logic [10:0] staged_width;
  logic [12:0] staged_height;
  logic [7:0]  staged_alarm_thr;
  logic [7:0]  staged_clear_thr;
  logic [10:0] pending_width;
  logic [12:0] pending_height;
  logic [7:0]  pending_alarm_thr;
  logic [7:0]  pending_clear_thr;
  logic        word_fault;
  logic        word_out_of_range;
  logic        judge;
  logic        good;
  logic        apply;

  // Check each word in its place
  always_comb begin
    word_fault = 1'b0;
    word_out_of_range = 1'b0;
    case (word_index)
      3'd0: begin
        word_fault = word[13:4] != KEY || word[3];
      end
      3'd1: begin
        word_fault = word[13:11] != 3'd0;
        word_out_of_range = word[3:0] != 4'd0 || word[10:0] < 11'd64 || word[10:0] > 11'd1024;
      end
      3'd2: begin
        word_fault = word[13];
        word_out_of_range = word[1:0] != 2'd0 || word[12:0] < 13'd4 || word[12:0] > 13'd4096;
      end
      3'd3: begin
        word_fault = word[13:8] != 6'd0;
        word_out_of_range = word[7:0] < 8'd8 || word[7:0] > 8'd127;
      end
      3'd4: begin
        word_fault = word[13:8] != 6'd0;
        word_out_of_range = word[7:0] <= staged_alarm_thr || word[7:0] > 8'd128;
      end
      3'd7: begin
        word_fault = word != (check ^ CHECK_INVERT);
      end
      default: begin
        word_fault = word != 14'd0;
      end
    endcase

    // Refuse a ninth word
    if (complete) word_fault = 1'b1;
  end

  // Judge the packet at its end
  assign judge = packet_end && packet_open;
  assign good = complete && !faulty && !(command[0] && out_of_range);
  assign apply = judge && good && command[0];

  // Collect the words
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      packet_open <= 1'b0;
      word_index <= '0;
      complete <= 1'b0;
      faulty <= 1'b0;
      out_of_range <= 1'b0;
    end else if (judge) begin
      packet_open <= 1'b0;
      word_index <= '0;
      complete <= 1'b0;
      faulty <= 1'b0;
      out_of_range <= 1'b0;
    end else if (word_valid) begin
      packet_open <= 1'b1;
      word_index <= word_index + 3'd1;
      complete <= complete || word_index == 3'd7;
      faulty <= faulty || word_fault;
      out_of_range <= out_of_range || word_out_of_range;
    end else if (word_lost) begin
      packet_open <= 1'b1;
      faulty <= 1'b1;
    end
  end

  // Keep the fields until the judgement
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check <= '0;
      command <= '0;
      staged_width <= '0;
      staged_height <= '0;
      staged_alarm_thr <= '0;
      staged_clear_thr <= '0;
    end else if (word_valid) begin
      check <= word_index == 3'd0 ? word : check ^ word;
      if (word_index == 3'd0) command <= word[2:0];
      if (word_index == 3'd1) staged_width <= word[10:0];
      if (word_index == 3'd2) staged_height <= word[12:0];
      if (word_index == 3'd3) staged_alarm_thr <= word[7:0];
      if (word_index == 3'd4) staged_clear_thr <= word[7:0];
    end
  end

  // Hold good settings for the next frame start
  assign next_width = apply ? staged_width : pending_width;
  assign next_height = apply ? staged_height : pending_height;
  assign next_alarm_thr = apply ? staged_alarm_thr : pending_alarm_thr;
  assign next_clear_thr = apply ? staged_clear_thr : pending_clear_thr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_width <= 11'd1024;
      pending_height <= 13'd24;
      pending_alarm_thr <= 8'd8;
      pending_clear_thr <= 8'd16;
    end else begin
      pending_width <= next_width;
      pending_height <= next_height;
      pending_alarm_thr <= next_alarm_thr;
      pending_clear_thr <= next_clear_thr;
    end
  end

  // Report the outcome
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_bad_packet <= 1'b0;
      cfg_clear <= 1'b0;
      cfg_status_req <= 1'b0;
    end else begin
      ev_bad_packet <= judge && !good;
      cfg_clear <= judge && good && command[1];
      cfg_status_req <= judge && good && command[2];
    end
  end

endmodule
