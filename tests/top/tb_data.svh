  // data path faults

  int  format_batch = -1;
  int  format_code = 1;
  bit  progress_watch = 0;

  task automatic data_fault(input string kind, input int argument, input int number);
    case (kind)
      "frame_format": begin
        format_batch = number;
        format_code = argument;
      end
      "progress_watch": progress_watch = 1;
      default: ;
    endcase
  endtask

  // data frames after a batch's first carry the fault's image format
  function automatic logic [1:0] frame_image_format(input int kind, input logic [15:0] number, input bit first);
    if (kind == int'(FRAME_DATA) && int'(number) == format_batch && !first) return 2'(format_code);
    return 2'd1;
  endfunction

  function automatic logic [15:0] header_sequence_offset(input batch_item batch);
    foreach (batch.fault_kind[i])
      if (batch.fault_kind[i] == "header_sequence") return 16'(batch.fault_arg[i]);
    return '0;
  endfunction

  // progress watch

  // While a batch is open, the host must send a data frame or the card an
  // egress frame at least every 10 us. The bound adds the 2 us first-block
  // latency, a sweep of 512 core cycles (5.46 us) that a drop ahead of the
  // batch may need, the 1 us between link frames and the work gate's 1.0 us.
  // A card that is slow but never stops passes, so this finds hangs only.
  localparam real QUIET_NS = 10000.0;

  int  activity_sent = -1;
  int  activity_words = -1;
  int  activity_records = -1;
  real activity_ps = 0.0;

  initial begin
    wait (host_running);
    forever begin
      #100000;
      if (host_sent != activity_sent || egress_data_words != activity_words || received.size() != activity_records
          || !progress_watch || in_flight.size() == 0) begin
        activity_sent = host_sent;
        activity_words = egress_data_words;
        activity_records = received.size();
        activity_ps = $realtime;
      end else if ($realtime - activity_ps > QUIET_NS * 1000.0) begin
        fatal_miss($sformatf("batch %0d (case %0d) open with no frame sent either way for %.0f ns, bound %.0f ns; host sent %0d units, grant %0d, %0d batches open, %0d records",
                             in_flight[0], case_of.exists(in_flight[0]) ? case_of[in_flight[0]] : -1,
                             ($realtime - activity_ps) / 1000.0, QUIET_NS, host_sent, grant_seen, in_flight.size(), received.size()));
        finish_case();
      end
    end
  end
