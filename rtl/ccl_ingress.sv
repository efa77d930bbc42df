module ccl_ingress (
  input  logic clk,
  input  logic reset,

  input  logic [63:0] s_mask_tdata,
  input  logic s_mask_tvalid,
  output logic s_mask_tready,
  input  logic s_mask_tuser,
  input  logic s_mask_tlast,

  input  logic [4:0] cfg_width,
  input  logic [10:0] cfg_height,
  input  logic hold,

  output logic word_valid,
  input  logic word_ready,
  output logic [31:0] word_pixels,
  output logic [5:0] word_index,
  output logic [10:0] word_line,
  output logic word_first,
  output logic word_last,
  output logic [5:0] word_read_index,
  output logic word_line_zero,
  output logic word_plane_first,

  input  logic pipeline_empty,
  input  logic resolve_done,
  output logic plane_end,
  output logic [3:0] plane_errors,
  output logic [7:0] plane_number,
  output logic plane_active,
  output logic idle
);

  localparam int BUFFER_DEPTH = 4;

  typedef enum logic [2:0] {
    WAITING,
    ACTIVE,
    PADDING,
    SKIPPING,
    DRAINING,
    RESOLVING
  } mode_t;

  // input register at the pins
  logic [63:0] input_data;
  logic input_user;
  logic input_last;
  logic input_tvalid;
  logic ready_delayed;
  logic input_valid;

  always_ff @(posedge clk) begin
    input_data <= s_mask_tdata;
    input_user <= s_mask_tuser;
    input_last <= s_mask_tlast;
    input_tvalid <= s_mask_tvalid;
  end

  always_ff @(posedge clk) begin
    if (reset)
      ready_delayed <= 1'b0;
    else
      ready_delayed <= ready_flop;
  end

  assign input_valid = input_tvalid & ready_delayed;

  // skid buffer
  logic [65:0] buffer [BUFFER_DEPTH];
  logic [1:0] write_pointer;
  logic [1:0] read_pointer;
  logic [2:0] buffer_count;
  logic pop;
  logic [65:0] head;
  logic head_valid;
  logic head_user;
  logic head_last;

  always_ff @(posedge clk) begin
    if (input_valid)
      buffer[write_pointer] <= {input_user, input_last, input_data};
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      buffer_count <= '0;
    end else begin
      if (input_valid)
        write_pointer <= write_pointer + 2'd1;
      if (pop)
        read_pointer <= read_pointer + 2'd1;
      buffer_count <= buffer_count + 3'(input_valid) - 3'(pop);
    end
  end

  skid_buffer_space: assert property (@(posedge clk) disable iff (reset)
    !input_valid || pop || buffer_count < 3'(BUFFER_DEPTH));

  assign head = buffer[read_pointer];
  assign head_valid = buffer_count != 3'd0;
  assign head_user = head[65];
  assign head_last = head[64];

  // parser state
  mode_t mode;
  logic half;
  logic [4:0] beat;
  logic [5:0] index;
  logic last_word;
  logic [5:0] read_index;
  logic [10:0] line;
  logic [4:0] width;
  logic [10:0] height;
  logic start_pending;
  logic dropped_pending;
  logic [3:0] errors;
  logic [7:0] number;
  logic [7:0] started;

  logic [5:0] last_index;
  logic last_beat;
  logic close_plane;
  logic take_word;
  logic line_end;
  logic plane_complete;

  assign last_index = {width, 1'b0} - 6'd1;
  assign last_beat = beat == width - 5'd1;

  // a tuser beat closes the open plane and starts the next one after resolve
  assign close_plane = head_valid & head_user & ~start_pending &
                       ((mode == ACTIVE & ~half) | mode == SKIPPING);

  // word register in front of the admission stage
  logic parse_valid;

  assign parse_valid = (mode == ACTIVE & head_valid & ~close_plane) | mode == PADDING;
  assign take_word = parse_valid & (~word_valid | word_ready);

  always_ff @(posedge clk) begin
    if (reset)
      word_valid <= 1'b0;
    else if (take_word)
      word_valid <= 1'b1;
    else if (word_ready)
      word_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (take_word) begin
      word_pixels <= mode == PADDING ? 32'd0 : (half ? head[63:32] : head[31:0]);
      word_index <= index;
      word_line <= line;
      word_first <= index == 6'd0;
      word_last <= last_word;
      word_read_index <= read_index;
      word_line_zero <= line == 11'd0;
      word_plane_first <= line == 11'd0 & index == 6'd0;
    end
  end

  always_comb begin
    line_end = 1'b0;
    pop = 1'b0;
    case (mode)
      WAITING: pop = head_valid & ~head_user;
      ACTIVE: begin
        pop = take_word & half;
        line_end = take_word & half & head_last & last_beat;
      end
      PADDING: line_end = take_word & last_word;
      SKIPPING: begin
        pop = head_valid & ~head_user;
        line_end = head_valid & ~head_user & head_last;
      end
      default: ;
    endcase
  end

  assign plane_complete = line_end & line == height - 11'd1;

  // next word index, its last-word flag and its read-ahead address, all
  // prepared from registers so that the entry decision only selects them
  logic [5:0] advance_index;
  logic advance_last;
  logic [5:0] advance_read;

  assign advance_index = last_word ? 6'd0 : index + 6'd1;
  assign advance_last = advance_index == last_index;
  assign advance_read = advance_last ? 6'd0 : advance_index + 6'd1;

  always_ff @(posedge clk) begin
    if (reset) begin
      mode <= WAITING;
      half <= 1'b0;
      beat <= '0;
      index <= '0;
      last_word <= 1'b0;
      read_index <= 6'd1;
      line <= '0;
      width <= 5'd1;
      height <= 11'd1;
      start_pending <= 1'b0;
      dropped_pending <= 1'b0;
      errors <= '0;
      number <= '0;
      started <= '0;
    end else begin
      case (mode)
        WAITING: begin
          if (head_valid & head_user) begin
            mode <= ACTIVE;
            width <= cfg_width;
            height <= cfg_height;
            half <= 1'b0;
            beat <= '0;
            index <= '0;
            last_word <= 1'b0;
            read_index <= 6'd1;
            line <= '0;
            start_pending <= 1'b1;
            errors <= {dropped_pending, 3'b000};
            dropped_pending <= 1'b0;
            number <= started;
            started <= started + 8'd1;
          end else if (head_valid) begin
            dropped_pending <= 1'b1;
          end
        end

        ACTIVE: begin
          if (close_plane) begin
            mode <= DRAINING;
            errors[0] <= 1'b1;
          end else if (take_word) begin
            start_pending <= 1'b0;
            half <= ~half;
            index <= advance_index;
            last_word <= advance_last;
            read_index <= advance_read;
            if (half) begin
              beat <= beat + 5'd1;
              if (head_last & ~last_beat) begin
                mode <= PADDING;
                errors[1] <= 1'b1;
              end else if (~head_last & last_beat) begin
                mode <= SKIPPING;
              end
            end
          end
        end

        PADDING: begin
          if (take_word) begin
            index <= advance_index;
            last_word <= advance_last;
            read_index <= advance_read;
          end
        end

        SKIPPING: begin
          if (close_plane) begin
            mode <= DRAINING;
            errors[0] <= 1'b1;
          end else if (head_valid) begin
            errors[2] <= 1'b1;
          end
        end

        DRAINING: begin
          if (pipeline_empty & ~word_valid)
            mode <= RESOLVING;
        end

        RESOLVING: begin
          if (resolve_done)
            mode <= WAITING;
        end

        default: mode <= WAITING;
      endcase

      if (line_end) begin
        line <= line + 11'd1;
        beat <= '0;
        half <= 1'b0;
        mode <= plane_complete ? DRAINING : ACTIVE;
      end
    end
  end

  // plane end after the last word has left the pipeline
  always_ff @(posedge clk) begin
    if (reset)
      plane_end <= 1'b0;
    else
      plane_end <= mode == DRAINING & pipeline_empty & ~word_valid;
  end

  assign plane_errors = errors;
  assign plane_number = number;
  assign plane_active = mode != WAITING;

  // ready from a flop, gated by the synchronized reset so that no beat is accepted
  // at the first edge after rst_n is asserted
  logic ready_next;
  logic ready_flop;

  // space for the beat in the input register and one more in flight
  assign ready_next = ~hold &
                      mode != DRAINING &
                      mode != RESOLVING &
                      buffer_count + 3'(input_valid) + 3'(ready_flop) <= 3'(BUFFER_DEPTH - 1);

  always_ff @(posedge clk) begin
    if (reset)
      ready_flop <= 1'b0;
    else
      ready_flop <= ready_next;
  end

  assign s_mask_tready = ready_flop & ~reset;

  assign idle = mode == WAITING & buffer_count == 3'd0 & ~input_valid & ~word_valid & pipeline_empty;

endmodule
