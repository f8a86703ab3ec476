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
  int drop_kind;              // with maybe_dropped: DROP_BY_WINDOW, DROP_BY_QUOTA or DROP_BY_EITHER
  bit maybe_lost;
  bit lost_now;               // lost by a failed or cancelled prefetch, skipped without a timeout
  bit spilled;                // seen in an eviction write
  string dropped;             // why the model dropped it, empty if it did not
  int slot;                   // descriptor of the last eviction write, -1 if none
  bit sent;                   // left at egress
  bit evict_cut;              // an eviction write carried no strobes on a line of it
  int spill_state;            // SPILL_NONE to SPILL_BACK, as seen at the AXI port
  longint spill_cycle;        // core cycle of the last change of spill_state
  longint left_cycle;         // core cycle at which the model took it off its waiting list
  longint unheld_cycle;       // last core cycle at which the slice may still count its pages as waiting
  int evictions_done;
  bit evict_counted;          // counted in EVICTS or EVICT_FAILS as certain
  rbm_segment alternate;      // a copy that the slice keeps if this one was dropped
  int alternate_kind;         // how that copy may itself have been dropped

  function new(int unsigned id, int flow, int seq, int length);
    this.id = id;
    this.flow = flow;
    this.seq = seq;
    this.length = length;
    this.complete = 0;
    this.slot = -1;
  endfunction

  function int lines();
    if (!complete)
      return (data.size() + 15) / 16;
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
