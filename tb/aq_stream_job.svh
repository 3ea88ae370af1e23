// Luma stream job

class aq_stream_job;
  aq_content content;
  int rows;
  bit start_of_stripe;
  int stop_row;
  int stop_beat;
  int gap_mode;

  int row;
  int beat;
  bit started;
  bit done;

  function new(aq_content content, int rows, int gap_mode = 0, bit start_of_stripe = 1);
    this.content = content;
    this.rows = rows;
    this.gap_mode = gap_mode;
    this.start_of_stripe = start_of_stripe;
    stop_row = -1;
    stop_beat = 0;
    row = 0;
    beat = 0;
    started = 0;
    done = 0;
  endfunction

  // Stop ahead of beat (row, beat)
  function void stop_at(int row, int beat);
    stop_row = row;
    stop_beat = beat;
  endfunction

  function bit finished();
    if (row >= rows)
      return 1;
    return stop_row >= 0 && row == stop_row && beat == stop_beat;
  endfunction

  function bit [63:0] beat_data();
    bit [63:0] data;
    for (int i = 0; i < 4; i++) begin
      int value = content.value(row, 4 * beat + i);
      data[16 * i +: 16] = value[15:0];
    end
    return data;
  endfunction

  function void advance();
    beat++;
    if (beat == aq_model_pkg::BEATS_PER_ROW) begin
      beat = 0;
      row++;
    end
  endfunction
endclass
