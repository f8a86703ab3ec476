class rbm_segment;
  int unsigned id;
  int flow;
  int seq;
  int length;                 // bytes offered by the source
  byte unsigned data[$];      // bytes accepted so far at ingress
  bit complete;               // last line accepted
  longint first_cycle;        // core cycle of the first line's transfer

  // Outcomes that the model cannot pin to a cycle
  bit maybe_dropped;
  bit drop_window;            // with maybe_dropped: the held cap, else the quota
  bit maybe_lost;
  bit lost_now;               // lost by a failed or cancelled prefetch, skipped without a timeout
  bit spilled;                // seen in an eviction write
  string dropped;             // why the model dropped it, empty if it did not
  int slot;                   // descriptor of the last eviction write, -1 if none

  function new(int unsigned id, int flow, int seq, int length);
    this.id = id;
    this.flow = flow;
    this.seq = seq;
    this.length = length;
    this.complete = 0;
    this.slot = -1;
  endfunction

  function int lines();
    return (length + 15) / 16;
  endfunction

  function int pages();
    return (lines() + 3) / 4;
  endfunction

  function bit uncertain();
    return maybe_dropped || maybe_lost;
  endfunction

  function string name();
    if (complete)
      return $sformatf("flow %0d seq %0d (segment %0d, %0d bytes)", flow, seq, id, length);
    return $sformatf("flow %0d seq %0d (segment %0d, %0d bytes so far)", flow, seq, id, data.size());
  endfunction
endclass
