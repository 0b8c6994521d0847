`timescale 1ns / 1ps

module psl_tb_scoreboard
  import psl_tb_pkg::*;
(
  input  logic [31:0] packet_words [64],
  input  int packet_length,
  input  longint packet_start,
  input  int packet_cycles,
  input  int packet_number
);

  typedef struct packed {
    int frame;
    int line;
    int word_start;
    int pixels;
    logic [5:0] length;
    logic first;
    logic last;
    logic [1:0] last_bytes;
    logic [7:0] tag;
    logic droppable;
    int group;
  } video_entry_t;

  typedef struct packed {
    int serial;
    int byte_start;
    int byte_count;
    logic [5:0] length;
    logic first;
    logic last;
    logic [1:0] last_bytes;
    logic droppable;
    int group;
  } eth_entry_t;

  typedef struct packed {
    int pair;
    logic droppable;
    int group;
  } audio_entry_t;

  typedef struct packed {
    longint at;
    logic [3:0] value;
  } gpio_entry_t;

  video_entry_t video_queue [$];
  eth_entry_t eth_queue [$];
  audio_entry_t audio_queue [$];
  gpio_entry_t gpio_history [$];
  logic [7:0] i2c_history [$];

  logic [7:0] eth_store [262144];
  int eth_stored = 0;
  int eth_serial = 0;

  logic [3:0] loss_open = 4'b0000;
  int group_total [int];
  int group_seen [int];

  // per-class reassembly of cut packets
  logic pending [4];
  logic pending_droppable [4];
  logic discard_open = 1'b0;
  header_t pending_header [4];
  logic [31:0] pending_words [4][62];
  int pending_count [4];
  int pending_fragments [4];
  longint pending_cycles [4];

  logic have_sequence [4];
  logic [4:0] last_sequence [4];

  // results
  int received [4];
  int lost [4];
  int fragments = 0;
  int cuts = 0;
  int video_uncut = 0;
  int video_cut = 0;
  int video_worst_cycles = 0;
  int eth_frames = 0;
  int control_packets = 0;
  longint control_last_time = 0;

  // control checking state
  logic [3:0] event_mask = 4'hF;
  logic [3:0] state_mask = 4'hF;
  logic control_exact = 1'b0;
  logic [3:0] control_last_state = 4'h0;
  logic control_have_state = 1'b0;
  logic [31:0] control_last_stamp = 32'h0;
  logic stamp_known = 1'b0;
  logic [3:0] control_changed_union = 4'h0;
  logic [3:0] control_changed_recent = 4'h0;
  int control_full_switches = 0;
  int control_i2c = 0;

  // every control snapshot as {changed, state}, and every audio packet's pair and tag, in order
  logic [7:0] control_log [$];
  int audio_log_pairs [$];
  logic [7:0] audio_log_tags [$];

  // back-to-back video, audio and control packets on the link
  int previous_kind = -1;
  int before_previous_kind = -1;
  longint previous_end = 0;
  longint before_previous_end = 0;
  int control_behind_audio = 0;

  // tag tracking
  int eth_last_serial = -1;
  logic [7:0] eth_last_tag;
  logic eth_tag_known = 1'b0;
  int audio_last_pair = -1;
  logic [7:0] audio_last_tag;
  int audio_tag_step = 0;

  initial begin
    for (int c = 0; c < 4; c++) begin
      pending[c] = 1'b0;
      pending_droppable[c] = 1'b0;
      pending_count[c] = 0;
      have_sequence[c] = 1'b0;
      received[c] = 0;
      lost[c] = 0;
    end
  end

  // expectations
  function automatic void add_group(input int group);
    if (group != 0) begin
      if (!group_total.exists(group)) begin
        group_total[group] = 0;
        group_seen[group] = 0;
      end
      group_total[group]++;
    end
  endfunction

  function automatic void expect_video_line(input int frame, input int line, input int pixels,
                                            input int group);
    int words;
    int start;
    video_entry_t entry;

    words = (pixels + 1) / 2;
    start = 0;
    while (start < words) begin
      entry.frame = frame;
      entry.line = line;
      entry.word_start = start;
      entry.pixels = pixels;
      entry.length = 6'((words - start > MAX_PAYLOAD) ? MAX_PAYLOAD : words - start);
      entry.first = (line == 0 && start == 0);
      entry.last = (start + int'(entry.length) == words);
      entry.last_bytes = (entry.last && pixels % 2 == 1) ? 2'd2 : 2'd0;
      entry.tag = 8'(line);
      entry.droppable = loss_open[CLASS_VIDEO];
      entry.group = group;
      add_group(group);
      video_queue.push_back(entry);
      start += int'(entry.length);
    end
  endfunction

  function automatic void expect_eth_byte(input logic [7:0] value);
    eth_store[eth_stored % 262144] = value;
    eth_stored++;
  endfunction

  // the frame's bytes, FCS stripped, were given by expect_eth_byte just before
  function automatic void expect_eth_frame(input int bytes, input int group);
    int start;
    int words;
    int word;
    eth_entry_t entry;

    start = eth_stored - bytes;
    words = (bytes + 3) / 4;
    word = 0;
    eth_serial++;
    while (word < words) begin
      entry.serial = eth_serial;
      entry.length = 6'((words - word > MAX_PAYLOAD) ? MAX_PAYLOAD : words - word);
      entry.byte_start = start + 4 * word;
      entry.first = (word == 0);
      entry.last = (word + int'(entry.length) == words);
      entry.byte_count = entry.last ? bytes - 4 * word : 4 * int'(entry.length);
      entry.last_bytes = entry.last ? 2'(bytes % 4) : 2'd0;
      entry.droppable = loss_open[CLASS_ETH];
      entry.group = group;
      add_group(group);
      eth_queue.push_back(entry);
      word += int'(entry.length);
    end
  endfunction

  function automatic void expect_audio(input int pair, input int group);
    audio_entry_t entry;
    entry.pair = pair;
    entry.droppable = loss_open[CLASS_AUDIO];
    entry.group = group;
    add_group(group);
    audio_queue.push_back(entry);
  endfunction

  function automatic void gpio_change(input logic [3:0] value);
    gpio_entry_t entry;
    entry.at = $time;
    entry.value = value;
    gpio_history.push_back(entry);
    if (gpio_history.size() > 4096) begin
      void'(gpio_history.pop_front());
    end
  endfunction

  function automatic void i2c_byte(input logic [7:0] value);
    i2c_history.push_back(value);
  endfunction

  // loss windows: every entry queued before the window closes may be lost, and cut packets
  // waiting for their continuation may be discarded
  function automatic void open_loss(input logic [3:0] classes, input logic discard);
    loss_open = loss_open | classes;
    discard_open = discard;
    for (int c = 0; c < 4; c++) begin
      if (classes[c] && discard) begin
        pending_droppable[c] = 1'b1;
      end
    end
    if (classes[CLASS_VIDEO]) begin
      foreach (video_queue[i]) video_queue[i].droppable = 1'b1;
    end
    if (classes[CLASS_ETH]) begin
      foreach (eth_queue[i]) eth_queue[i].droppable = 1'b1;
    end
    if (classes[CLASS_AUDIO]) begin
      foreach (audio_queue[i]) audio_queue[i].droppable = 1'b1;
    end
    for (int c = 0; c < 4; c++) begin
      if (classes[c]) begin
        have_sequence[c] = 1'b0;
      end
    end
    eth_tag_known = 1'b0;
    audio_last_pair = -1;
    control_have_state = 1'b0;
  endfunction

  // sequence numbers and the control snapshot start again behind a reset
  function automatic void close_loss(input logic [3:0] classes);
    loss_open = loss_open & ~classes;
    discard_open = 1'b0;
    for (int c = 0; c < 4; c++) begin
      if (classes[c]) begin
        have_sequence[c] = 1'b0;
      end
    end
    if (classes[CLASS_CONTROL]) begin
      control_have_state = 1'b0;
    end
  endfunction

  function automatic void group_hit(input int group);
    if (group != 0) begin
      group_seen[group]++;
    end
  endfunction

  // video
  function automatic logic video_matches(input video_entry_t entry, input header_t header,
                                         input logic [31:0] words [62]);
    logic [31:0] expected;
    logic [31:0] mask;

    if (header.first != entry.first || header.last != entry.last || header.length != entry.length ||
        header.last_bytes != entry.last_bytes || header.tag != entry.tag) begin
      return 1'b0;
    end
    for (int i = 0; i < int'(entry.length); i++) begin
      expected = video_word(entry.frame, entry.line, entry.word_start + i, entry.pixels);
      mask = (entry.last && entry.last_bytes == 2'd2 && i == int'(entry.length) - 1) ?
             32'h0000_FFFF : 32'hFFFF_FFFF;
      if (((words[i] ^ expected) & mask) != 32'h0) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic void check_video(input header_t header, input logic [31:0] words [62]);
    int skip;
    skip = 0;
    while (skip < video_queue.size() && video_queue[skip].droppable &&
           !video_matches(video_queue[skip], header, words)) begin
      skip++;
    end
    if (skip < video_queue.size() && video_matches(video_queue[skip], header, words)) begin
      for (int i = 0; i < skip; i++) begin
        void'(video_queue.pop_front());
        lost[CLASS_VIDEO]++;
      end
      group_hit(video_queue[0].group);
      void'(video_queue.pop_front());
      received[CLASS_VIDEO]++;
    end else if (video_queue.size() == 0) begin
      fail($sformatf("video: packet %08h with nothing queued", pack_header(header)));
    end else begin
      fail($sformatf("video: packet %08h (payload %08h ...) is not frame %0d line %0d word %0d",
                     pack_header(header), words[0], video_queue[skip].frame, video_queue[skip].line,
                     video_queue[skip].word_start));
      void'(video_queue.pop_front());
    end
  endfunction

  // ethernet
  function automatic logic eth_matches(input eth_entry_t entry, input header_t header,
                                       input logic [31:0] words [62]);
    logic [7:0] expected;

    if (header.first != entry.first || header.last != entry.last || header.length != entry.length ||
        header.last_bytes != entry.last_bytes) begin
      return 1'b0;
    end
    for (int i = 0; i < entry.byte_count; i++) begin
      expected = eth_store[(entry.byte_start + i) % 262144];
      if (words[i / 4][8 * (i % 4) +: 8] != expected) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic void check_eth(input header_t header, input logic [31:0] words [62]);
    int skip;
    eth_entry_t entry;

    skip = 0;
    while (skip < eth_queue.size() && eth_queue[skip].droppable &&
           !eth_matches(eth_queue[skip], header, words)) begin
      skip++;
    end
    if (skip < eth_queue.size() && eth_matches(eth_queue[skip], header, words)) begin
      for (int i = 0; i < skip; i++) begin
        void'(eth_queue.pop_front());
        lost[CLASS_ETH]++;
        eth_tag_known = 1'b0;
      end
      entry = eth_queue.pop_front();
      group_hit(entry.group);
      received[CLASS_ETH]++;
      if (entry.last) begin
        eth_frames++;
      end

      // the tag numbers frames: equal within a frame, one up from the frame before
      if (eth_tag_known && entry.serial == eth_last_serial && header.tag != eth_last_tag) begin
        fail($sformatf("ethernet: tag %0d inside a frame tagged %0d", header.tag, eth_last_tag));
      end else if (eth_tag_known && entry.serial == eth_last_serial + 1 && entry.first &&
                   header.tag != eth_last_tag + 8'd1) begin
        fail($sformatf("ethernet: frame tag %0d after %0d", header.tag, eth_last_tag));
      end
      eth_tag_known = 1'b1;
      eth_last_serial = entry.serial;
      eth_last_tag = header.tag;
    end else if (eth_queue.size() == 0) begin
      fail($sformatf("ethernet: packet %08h with nothing queued", pack_header(header)));
    end else begin
      fail($sformatf("ethernet: packet %08h (payload %08h ...) is not frame %0d at byte %0d",
                     pack_header(header), words[0], eth_queue[skip].serial,
                     eth_queue[skip].byte_start));
      void'(eth_queue.pop_front());
    end
  endfunction

  // audio
  function automatic void check_audio(input header_t header, input logic [31:0] words [62]);
    int skip;
    int pair;
    int step;

    skip = 0;
    while (skip < audio_queue.size() && audio_queue[skip].droppable &&
           !(words[0] == audio_sample(audio_queue[skip].pair, 0) &&
             words[1] == audio_sample(audio_queue[skip].pair, 1))) begin
      skip++;
    end
    if (skip < audio_queue.size() && words[0] == audio_sample(audio_queue[skip].pair, 0) &&
        words[1] == audio_sample(audio_queue[skip].pair, 1)) begin
      for (int i = 0; i < skip; i++) begin
        void'(audio_queue.pop_front());
        lost[CLASS_AUDIO]++;
        audio_last_pair = -1;
      end
      pair = audio_queue[0].pair;
      group_hit(audio_queue[0].group);
      void'(audio_queue.pop_front());
      received[CLASS_AUDIO]++;
      audio_log_pairs.push_back(pair);
      audio_log_tags.push_back(header.tag);

      // the tag counts samples, one or two a packet
      if (audio_last_pair >= 0 && pair == audio_last_pair + 1) begin
        step = int'(8'(header.tag - audio_last_tag));
        if (audio_tag_step == 0 && (step == 1 || step == 2)) begin
          audio_tag_step = step;
        end else if (step != audio_tag_step) begin
          fail($sformatf("audio: tag %0d after %0d", header.tag, audio_last_tag));
        end
      end
      audio_last_pair = pair;
      audio_last_tag = header.tag;
    end else if (audio_queue.size() == 0) begin
      fail($sformatf("audio: packet %08h with nothing queued", pack_header(header)));
    end else begin
      fail($sformatf("audio: packet %08h payload %08h %08h is not pair %0d", pack_header(header),
                     words[0], words[1], audio_queue[skip].pair));
      void'(audio_queue.pop_front());
    end
  endfunction

  // control: the snapshot must be a state that the pins held since the last packet
  function automatic void check_control(input header_t header, input logic [31:0] words [62]);
    logic [15:0] half [4];
    logic [3:0] state;
    logic [3:0] changed;
    logic [31:0] stamp;
    logic seen;
    logic [3:0] current;
    longint since;

    half[0] = words[0][15:0];
    half[1] = words[0][31:16];
    half[2] = words[1][15:0];
    half[3] = words[1][31:16];
    state = half[0][3:0];
    changed = half[0][7:4];
    stamp = {half[3], half[2]};
    control_packets++;
    received[CLASS_CONTROL]++;
    control_log.push_back({changed, state});
    control_changed_union |= changed;
    if (changed == 4'hF) begin
      control_full_switches++;
    end

    since = control_last_time - 3000;
    seen = 1'b0;
    current = 4'h0;
    foreach (gpio_history[i]) begin
      if (gpio_history[i].at <= since) begin
        current = gpio_history[i].value;
      end else begin
        seen |= (((gpio_history[i].value ^ state) & state_mask) == 4'h0);
      end
    end
    seen |= (((current ^ state) & state_mask) == 4'h0);
    if (control_exact && gpio_history.size() > 0) begin
      seen = (((gpio_history[gpio_history.size()-1].value ^ state) & state_mask) == 4'h0);
    end
    if (!seen) begin
      fail($sformatf("control: gpio state %h was not on the pins", state));
    end
    if (control_have_state && !loss_open[CLASS_CONTROL] &&
        ((state ^ control_last_state) & event_mask & state_mask & ~changed) != 4'h0) begin
      fail($sformatf("control: gpio %h after %h marks only %h as changed", state,
                     control_last_state, changed));
    end
    if (control_exact && control_have_state &&
        ((changed ^ state ^ control_last_state) & state_mask) != 4'h0) begin
      fail($sformatf("control: gpio %h after %h marks %h as changed", state, control_last_state,
                     changed));
    end
    // the timestamp runs on the chip reset alone, so soft resets never take it back
    if (stamp_known && $signed(stamp - control_last_stamp) <= 0) begin
      fail($sformatf("control: timestamp %08h after %08h", stamp, control_last_stamp));
    end
    if (half[0][8]) begin
      control_i2c++;
      seen = 1'b0;
      foreach (i2c_history[i]) begin
        seen |= (i2c_history[i] == half[1][7:0]);
      end
      if (!seen) begin
        fail($sformatf("control: i2c byte %02h was not on the bus", half[1][7:0]));
      end
    end
    control_last_state = state;
    control_last_stamp = stamp;
    control_changed_recent |= changed;
    stamp_known = 1'b1;
    control_have_state = 1'b1;
    control_last_time = $time;
  endfunction

  // incoming packets
  task automatic take_packet();
    header_t header;
    header_t first_header;
    int payload;
    int kind;
    logic [31:0] words [62];
    logic complete;
    logic [4:0] seq_expected;

    header = unpack_header(packet_words[0]);
    kind = int'(header.kind);
    payload = packet_length - 2;
    fragments++;

    if (kind == CLASS_CONTROL && previous_kind == CLASS_AUDIO && before_previous_kind == CLASS_VIDEO &&
        packet_start == previous_end + 1 && previous_end - 7 <= before_previous_end + 1) begin
      control_behind_audio++;
    end
    before_previous_kind = previous_kind;
    before_previous_end = previous_end;
    previous_kind = kind;
    previous_end = packet_start + packet_cycles - 1;
    for (int i = 0; i < 62; i++) begin
      words[i] = (i < payload) ? packet_words[i+1] : 32'h0;
    end

    if (header.length == 6'd0 || header.length > 6'(MAX_PAYLOAD) || payload < 1 ||
        int'(header.offset) + payload > int'(header.length)) begin
      fail($sformatf("link: header %08h with %0d payload words", packet_words[0], payload));
    end else if ((kind == CLASS_AUDIO || kind == CLASS_CONTROL) &&
                 (header.continuation || header.length != 6'd2 || payload != 2)) begin
      fail($sformatf("link: class %0d packet %08h with %0d payload words is not whole", kind,
                     packet_words[0], payload));
    end else if (!header.continuation) begin
      if (header.offset != 6'd0) begin
        fail($sformatf("link: first fragment %08h with offset", packet_words[0]));
      end
      if (pending[kind]) begin
        if (!pending_droppable[kind]) begin
          fail($sformatf("link: class %0d packet %08h before the continuation of %08h", kind,
                         packet_words[0], pack_header(pending_header[kind])));
        end
        pending[kind] = 1'b0;
      end

      seq_expected = last_sequence[kind] + 5'd1;
      if (have_sequence[kind] && !loss_open[kind] && header.seq != seq_expected) begin
        fail($sformatf("link: class %0d sequence %0d after %0d", kind, header.seq,
                       last_sequence[kind]));
      end
      have_sequence[kind] = 1'b1;
      last_sequence[kind] = header.seq;

      if (payload == int'(header.length)) begin
        complete = 1'b1;
        pending_count[kind] = payload;
        pending_fragments[kind] = 1;
        pending_cycles[kind] = packet_cycles;
      end else begin
        complete = 1'b0;
        pending[kind] = 1'b1;
        pending_droppable[kind] = loss_open[kind] && discard_open;
        pending_header[kind] = header;
        pending_count[kind] = payload;
        pending_fragments[kind] = 1;
        for (int i = 0; i < payload; i++) begin
          pending_words[kind][i] = words[i];
        end
        cuts++;
      end
    end else begin
      first_header = pending_header[kind];
      complete = 1'b0;
      if (!pending[kind]) begin
        if (!(loss_open[kind] && discard_open)) begin
          fail($sformatf("link: continuation %08h with no cut packet", packet_words[0]));
        end
      end else if (header.first != first_header.first || header.last != first_header.last ||
                   header.length != first_header.length ||
                   header.last_bytes != first_header.last_bytes ||
                   header.seq != first_header.seq || header.tag != first_header.tag) begin
        fail($sformatf("link: continuation %08h does not repeat %08h", packet_words[0],
                       pack_header(first_header)));
        pending[kind] = 1'b0;
      end else if (int'(header.offset) != pending_count[kind]) begin
        fail($sformatf("link: continuation %08h at offset %0d, %0d words sent", packet_words[0],
                       header.offset, pending_count[kind]));
        pending[kind] = 1'b0;
      end else begin
        for (int i = 0; i < payload; i++) begin
          pending_words[kind][pending_count[kind] + i] = words[i];
        end
        pending_count[kind] += payload;
        pending_fragments[kind]++;
        if (pending_count[kind] == int'(header.length)) begin
          complete = 1'b1;
          pending[kind] = 1'b0;
          words = pending_words[kind];
          header = first_header;
        end else begin
          cuts++;
        end
      end
    end

    if (complete) begin
      case (kind)
        CLASS_VIDEO: begin
          if (pending_fragments[kind] == 1) begin
            video_uncut++;
            if (header.length == 6'(MAX_PAYLOAD) && packet_cycles > video_worst_cycles) begin
              video_worst_cycles = packet_cycles;
            end
          end else begin
            video_cut++;
          end
          check_video(header, words);
        end
        CLASS_ETH: check_eth(header, words);
        CLASS_AUDIO: check_audio(header, words);
        default: check_control(header, words);
      endcase
    end
  endtask

  always @(packet_number) begin
    if (packet_number != 0) begin
      take_packet();
    end
  end

  // end of test
  function automatic void final_check(input string name);
    int missing;

    for (int c = 0; c < 4; c++) begin
      if (pending[c] && !pending_droppable[c]) begin
        fail($sformatf("%s: class %0d cut packet never finished", name, c));
      end
    end

    missing = 0;
    foreach (video_queue[i]) begin
      if (!video_queue[i].droppable) missing++;
    end
    if (missing > 0) begin
      fail($sformatf("%s: %0d video packets never arrived (first frame %0d line %0d)", name, missing,
                     video_queue[0].frame, video_queue[0].line));
    end

    missing = 0;
    foreach (eth_queue[i]) begin
      if (!eth_queue[i].droppable) missing++;
    end
    if (missing > 0) begin
      fail($sformatf("%s: %0d ethernet packets never arrived", name, missing));
    end

    missing = 0;
    foreach (audio_queue[i]) begin
      if (!audio_queue[i].droppable) missing++;
    end
    if (missing > 0) begin
      fail($sformatf("%s: %0d audio packets never arrived (first pair %0d)", name, missing,
                     audio_queue[0].pair));
    end

    foreach (group_total[g]) begin
      if (group_seen[g] != 0 && group_seen[g] != group_total[g]) begin
        fail($sformatf("%s: access %0d arrived in part (%0d of %0d packets)", name, g,
                       group_seen[g], group_total[g]));
      end
    end
  endfunction

  function automatic int group_received(input int group);
    return group_seen.exists(group) ? group_seen[group] : 0;
  endfunction

  function automatic int queued(input int kind);
    case (kind)
      CLASS_VIDEO: return video_queue.size();
      CLASS_ETH: return eth_queue.size();
      CLASS_AUDIO: return audio_queue.size();
      default: return 0;
    endcase
  endfunction

endmodule
