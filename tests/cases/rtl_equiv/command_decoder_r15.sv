// release 1.5's command decoder, kept as the reference of the equivalence proof
module command_decoder_r15 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        mbist_mode,
  input  logic [3:0]  channel_ready,
  input  logic [31:0] cmd_data,
  input  logic        cmd_valid,
  input  logic        cmd_last,
  output logic        cmd_ready,
  output logic [3:0]  cfg_we,
  output logic [2:0]  cfg_addr,
  output logic [31:0] cfg_wdata,
  output logic        readout_request,
  input  logic        readout_accept,
  output logic        stat_cmd_error
);

  localparam logic [3:0] OP_WRITE = 4'd1;
  localparam logic [3:0] OP_COMMIT = 4'd2;
  localparam logic [3:0] OP_READOUT = 4'd3;
  localparam logic [3:0] OP_CLEAR = 4'd4;
  localparam logic [2:0] ADDR_COMMIT = 3'd7;
  localparam logic [31:0] RATIO_MIN = 32'h0002_0000;
  localparam logic [31:0] RATIO_MAX = 32'h00FF_FFFF;

  logic        take;
  logic        take_last;
  logic        word_valid;
  logic        word_last;
  logic [31:0] word_data;

  logic [3:0]  word_count;
  logic [3:0]  head_opcode;
  logic [3:0]  head_mask;
  logic [7:0]  head_addr;
  logic [7:0]  head_count;
  logic [7:0]  data_addr;
  logic        value_error;
  logic [31:0] buffer [7];

  logic        is_header;
  logic [3:0]  opcode;
  logic [3:0]  mask;
  logic [7:0]  first_addr;
  logic [7:0]  count;
  logic        ratio_bad;
  logic        length_ok;
  logic        write_ok;
  logic        commit_ok;
  logic        readout_ok;
  logic        packet_good;
  logic        packet_bad;
  logic        clear_good;

  logic        issuing;
  logic        issue_commit;
  logic [2:0]  issue_index;
  logic        issue_done;
  logic        issuing_next;
  logic        readout_pending;

  // input stage
  assign take = cmd_valid & cmd_ready;
  assign take_last = take & cmd_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word_last <= 1'b0;
    end else begin
      word_valid <= take;
      word_last <= take_last;
    end
  end

  always_ff @(posedge clk) begin
    word_data <= cmd_data;
  end

  // header fields, taken from the word itself while it is the header
  assign is_header = (word_count == 4'd0);
  assign opcode = is_header ? word_data[31:28] : head_opcode;
  assign mask = is_header ? word_data[27:24] : head_mask;
  assign first_addr = is_header ? word_data[23:16] : head_addr;
  assign count = is_header ? word_data[15:8] : head_count;

  // packet checks
  assign ratio_bad = !is_header && (data_addr == 8'd1 || data_addr == 8'd2) && (word_data < RATIO_MIN || word_data > RATIO_MAX);
  assign length_ok = ({4'd0, word_count} == count);
  assign write_ok = (count != 8'd0) && ({1'b0, first_addr} + {1'b0, count} <= 9'd7) && (mask != 4'd0) && !value_error && !ratio_bad;
  assign commit_ok = (count == 8'd0) && (mask != 4'd0);
  assign readout_ok = (count == 8'd0);

  always_comb begin
    packet_good = 1'b0;
    if (word_valid && word_last && length_ok) begin
      case (opcode)
        OP_WRITE:   packet_good = write_ok;
        OP_COMMIT:  packet_good = commit_ok;
        OP_READOUT: packet_good = readout_ok;
        default:    packet_good = 1'b0;
      endcase
    end
  end

  // a CLEAR issues no write, commit or readout, so it stays out of packet_good
  assign clear_good = word_valid && word_last && length_ok && (opcode == OP_CLEAR) && (count == 8'd0);
  assign packet_bad = word_valid && word_last && !packet_good && !clear_good;

  // packet buffer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_count <= 4'd0;
      value_error <= 1'b0;
    end else if (word_valid) begin
      if (word_last) begin
        word_count <= 4'd0;
        value_error <= 1'b0;
      end else begin
        if (word_count != 4'd15) begin
          word_count <= word_count + 4'd1;
        end
        if (ratio_bad) begin
          value_error <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (word_valid && is_header) begin
      head_opcode <= word_data[31:28];
      head_mask <= word_data[27:24];
      head_addr <= word_data[23:16];
      head_count <= word_data[15:8];
      data_addr <= word_data[23:16];
    end else if (word_valid) begin
      data_addr <= data_addr + 8'd1;
    end
  end

  // words past the seventh data word are taken and discarded
  for (genvar i = 0; i < 7; i++) begin : gen_buffer
    always_ff @(posedge clk) begin
      if (word_valid && word_count == 4'(i + 1)) begin
        buffer[i] <= word_data;
      end
    end
  end

  // register writes
  assign issue_done = issue_commit || (issue_index == head_count[2:0] - 3'd1);

  always_comb begin
    issuing_next = issuing && !issue_done;
    if (packet_good && opcode != OP_READOUT) begin
      issuing_next = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issuing <= 1'b0;
      issue_commit <= 1'b0;
      issue_index <= 3'd0;
    end else begin
      issuing <= issuing_next;
      if (packet_good) begin
        issue_commit <= (opcode == OP_COMMIT);
        issue_index <= 3'd0;
      end else if (issuing) begin
        issue_index <= issue_index + 3'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_we <= 4'd0;
    end else if (issuing) begin
      cfg_we <= head_mask;
    end else begin
      cfg_we <= 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (issuing) begin
      cfg_addr <= issue_commit ? ADDR_COMMIT : head_addr[2:0] + issue_index;
      cfg_wdata <= issue_commit ? 32'd0 : buffer[issue_index];
    end
  end

  // readout request, one pending
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      readout_pending <= 1'b0;
    end else if (packet_good && opcode == OP_READOUT) begin
      readout_pending <= 1'b1;
    end else if (readout_accept) begin
      readout_pending <= 1'b0;
    end
  end

  assign readout_request = readout_pending;

  // error status
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stat_cmd_error <= 1'b0;
    end else if (packet_bad) begin
      stat_cmd_error <= 1'b1;
    end else if (clear_good) begin
      stat_cmd_error <= 1'b0;
    end
  end

  // ready is dropped after every packet until its writes are issued
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_ready <= 1'b0;
    end else begin
      cmd_ready <= (&channel_ready) && !mbist_mode && !take_last && !issuing_next;
    end
  end

endmodule
