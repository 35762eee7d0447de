-- queue manager list operations: circuit queues, frame queue, free-list stack

const
  NCIRCUIT: 2;
  NCELL: 5;
  RESERVE: 2;
  CAP: 2;
  NSEQ: 3;

type
  circuit_t: scalarset(NCIRCUIT);
  cell_t: scalarset(NCELL);
  count_t: 0..NCELL;
  seq_t: 0..NSEQ-1;
  mode_t: enum {CLOSED, CELLMODE, FRAMEMODE};
  owner_t: enum {O_FREE, O_PREFETCH, O_INGRESS, O_QUEUE, O_FRAME, O_STAGED};

  link_t: record
    next: cell_t;
    eof: boolean;
  end;

  descriptor_t: record
    head: cell_t;
    tail: cell_t;
    count: count_t;
    mode: mode_t;
    discard: boolean;
  end;

  message_t: record
    valid: boolean;
    circuit: circuit_t;
    pointer: cell_t;
    nobuf: boolean;
    eof: boolean;
    oam: boolean;
    good: boolean;
  end;

var
  link: array [cell_t] of link_t;
  descriptor: array [circuit_t] of descriptor_t;
  backlog: array [circuit_t] of boolean;
  free_head: cell_t;
  free_count: count_t;
  buffer_valid: boolean;
  buffer_pointer: cell_t;
  frame_cells: count_t;
  frame_valid: boolean;
  frame_head: cell_t;
  frame_tail: cell_t;

  received: message_t;
  reply: message_t;
  staged_cell: message_t;
  staged_frame: message_t;

  -- checking state
  owner: array [cell_t] of owner_t;
  order: array [cell_t] of seq_t;
  last_cell: array [cell_t] of boolean;
  queue_in: array [circuit_t] of seq_t;
  queue_out: array [circuit_t] of seq_t;
  frame_in: seq_t;
  frame_out: seq_t;

-- free-list stack
procedure push_chain(first: cell_t; last: cell_t; n: count_t);
begin
  if free_count > 0 then
    link[last].next := free_head;
  else
    undefine link[last].next;
  end;
  link[last].eof := false;
  free_head := first;
  free_count := free_count + n;
end;

procedure own_chain(first: cell_t; n: count_t; who: owner_t);
var pointer: cell_t;
begin
  pointer := first;
  for i: count_t do
    if i < n then
      owner[pointer] := who;
      if who = O_FREE then
        undefine order[pointer];
        undefine last_cell[pointer];
      elsif who = O_FRAME then
        order[pointer] := frame_in;
        frame_in := (frame_in + 1) % NSEQ;
      end;
      if i < n - 1 then
        pointer := link[pointer].next;
      end;
    end;
  end;
end;

procedure free_cell(pointer: cell_t);
begin
  push_chain(pointer, pointer, 1);
  owner[pointer] := O_FREE;
  undefine order[pointer];
  undefine last_cell[pointer];
end;

procedure empty_descriptor(circuit: circuit_t);
begin
  undefine descriptor[circuit].head;
  undefine descriptor[circuit].tail;
  descriptor[circuit].count := 0;
end;

-- circuit list append, the enqueue's own link writes
procedure append(circuit: circuit_t; pointer: cell_t; eof: boolean);
begin
  link[pointer].eof := eof;
  undefine link[pointer].next;
  if descriptor[circuit].count = 0 then
    descriptor[circuit].head := pointer;
  else
    link[descriptor[circuit].tail].next := pointer;
  end;
  descriptor[circuit].tail := pointer;
  descriptor[circuit].count := descriptor[circuit].count + 1;
end;

procedure splice(first: cell_t; last: cell_t);
begin
  if frame_valid then
    link[frame_tail].next := first;
  else
    frame_head := first;
    frame_valid := true;
  end;
  frame_tail := last;
end;

procedure clear_message(var message: message_t);
begin
  undefine message;
  message.valid := false;
end;

-- enqueue of a received cell
procedure enqueue_received();
var
  circuit: circuit_t;
  pointer: cell_t;
  n: count_t;
  first: cell_t;
begin
  circuit := received.circuit;
  if !received.nobuf then
    pointer := received.pointer;
    if owner[pointer] != O_INGRESS then
      error "enqueue of a pointer that ingress does not hold";
    end;
  end;

  switch descriptor[circuit].mode
  case CLOSED:
    if !received.nobuf then
      free_cell(pointer);
    end;

  case CELLMODE:
    if !received.nobuf then
      append(circuit, pointer, false);
      backlog[circuit] := true;
      owner[pointer] := O_QUEUE;
      order[pointer] := queue_in[circuit];
      queue_in[circuit] := (queue_in[circuit] + 1) % NSEQ;
    end;

  case FRAMEMODE:
    n := descriptor[circuit].count;
    if received.oam then
      if !received.nobuf then
        free_cell(pointer);
      end;
    elsif descriptor[circuit].discard then
      if !received.nobuf then
        free_cell(pointer);
      end;
      if received.eof then
        descriptor[circuit].discard := false;
      end;
    elsif received.nobuf then
      if n > 0 then
        own_chain(descriptor[circuit].head, n, O_FREE);
        push_chain(descriptor[circuit].head, descriptor[circuit].tail, n);
        frame_cells := frame_cells - n;
      end;
      empty_descriptor(circuit);
      descriptor[circuit].discard := !received.eof;
    elsif !received.eof & frame_cells >= CAP then
      append(circuit, pointer, false);
      first := descriptor[circuit].head;
      own_chain(first, n + 1, O_FREE);
      push_chain(first, pointer, n + 1);
      frame_cells := frame_cells - n;
      empty_descriptor(circuit);
      descriptor[circuit].discard := true;
    else
      append(circuit, pointer, received.eof);
      owner[pointer] := O_QUEUE;
      if received.eof then
        first := descriptor[circuit].head;
        frame_cells := frame_cells - n;
        if received.good then
          own_chain(first, n + 1, O_FRAME);
          splice(first, pointer);
        else
          own_chain(first, n + 1, O_FREE);
          push_chain(first, pointer, n + 1);
        end;
        empty_descriptor(circuit);
      else
        frame_cells := frame_cells + 1;
      end;
    end;
  endswitch;

  clear_message(received);
end;

function free_cells(): count_t;
begin
  return free_count + (buffer_valid ? 1 : 0);
end;

-- environment: buffer prefetch, ingress, management

rule "free-list pop"
  !buffer_valid & free_count > 0
==>
begin
  buffer_pointer := free_head;
  buffer_valid := true;
  owner[free_head] := O_PREFETCH;
  free_count := free_count - 1;
  if free_count > 0 then
    free_head := link[free_head].next;
  else
    undefine free_head;
  end;
  undefine link[buffer_pointer];
end;

ruleset circuit: circuit_t; eof: boolean; oam: boolean; good: boolean do
  rule "ingress takes a buffer"
    !received.valid & buffer_valid & free_cells() > RESERVE & (eof | !good)
  ==>
  begin
    received.valid := true;
    received.circuit := circuit;
    received.pointer := buffer_pointer;
    received.nobuf := false;
    received.eof := eof;
    received.oam := oam;
    received.good := good;
    if !eof | oam then
      undefine received.good;
    end;
    owner[buffer_pointer] := O_INGRESS;
    last_cell[buffer_pointer] := eof & !oam;
    buffer_valid := false;
    undefine buffer_pointer;
  end;
end;

ruleset circuit: circuit_t; eof: boolean do
  rule "ingress has no buffer"
    !received.valid & !(buffer_valid & free_cells() > RESERVE)
  ==>
  begin
    received.valid := true;
    received.circuit := circuit;
    received.nobuf := true;
    received.eof := eof;
    received.oam := false;
    undefine received.pointer;
    undefine received.good;
  end;
end;

rule "management takes a reply buffer"
  !reply.valid & buffer_valid
==>
begin
  reply.valid := true;
  reply.pointer := buffer_pointer;
  owner[buffer_pointer] := O_INGRESS;
  last_cell[buffer_pointer] := true;
  buffer_valid := false;
  undefine buffer_pointer;
end;

-- queue manager operations

rule "enqueue reply"
  reply.valid
==>
var pointer: cell_t;
begin
  pointer := reply.pointer;
  if owner[pointer] != O_INGRESS then
    error "reply on a pointer that management does not hold";
  end;
  link[pointer].eof := true;
  undefine link[pointer].next;
  owner[pointer] := O_FRAME;
  order[pointer] := frame_in;
  frame_in := (frame_in + 1) % NSEQ;
  splice(pointer, pointer);
  clear_message(reply);
end;

rule "enqueue received cell"
  received.valid & !reply.valid
==>
begin
  enqueue_received();
end;

ruleset circuit: circuit_t do
  rule "cell dequeue"
    backlog[circuit] & !staged_cell.valid
  ==>
  var head: cell_t;
  begin
    if descriptor[circuit].mode != CELLMODE | descriptor[circuit].count = 0 then
      error "dequeue of a circuit that has no cell queue";
    end;
    head := descriptor[circuit].head;
    if owner[head] != O_QUEUE then
      error "dequeue of a cell that is not queued";
    end;
    if order[head] != queue_out[circuit] then
      error "cell out of order";
    end;
    queue_out[circuit] := (queue_out[circuit] + 1) % NSEQ;
    descriptor[circuit].count := descriptor[circuit].count - 1;
    if descriptor[circuit].count = 0 then
      empty_descriptor(circuit);
      backlog[circuit] := false;
    else
      descriptor[circuit].head := link[head].next;
    end;
    owner[head] := O_STAGED;
    staged_cell.valid := true;
    staged_cell.pointer := head;
  end;
end;

rule "frame dequeue"
  frame_valid & !staged_frame.valid
==>
var head: cell_t;
begin
  head := frame_head;
  if owner[head] != O_FRAME then
    error "frame streamer reached a cell that is not on the frame queue";
  end;
  if order[head] != frame_out then
    error "frame cell out of order";
  end;
  if link[head].eof != last_cell[head] then
    error "frame boundary lost";
  end;
  frame_out := (frame_out + 1) % NSEQ;
  -- tail rule: never follow the tail cell's link
  if head = frame_tail then
    frame_valid := false;
    undefine frame_head;
    undefine frame_tail;
  else
    frame_head := link[head].next;
  end;
  owner[head] := O_STAGED;
  staged_frame.valid := true;
  staged_frame.pointer := head;
end;

rule "free cell of the cell bus"
  staged_cell.valid
==>
begin
  if owner[staged_cell.pointer] != O_STAGED then
    error "free of a cell that was not dequeued";
  end;
  free_cell(staged_cell.pointer);
  clear_message(staged_cell);
end;

rule "free cell of the frame bus"
  staged_frame.valid
==>
begin
  if owner[staged_frame.pointer] != O_STAGED then
    error "free of a cell that was not dequeued";
  end;
  free_cell(staged_frame.pointer);
  clear_message(staged_frame);
end;

ruleset circuit: circuit_t do
  rule "close circuit"
    descriptor[circuit].mode != CLOSED
  ==>
  var n: count_t;
  begin
    n := descriptor[circuit].count;
    if n > 0 then
      own_chain(descriptor[circuit].head, n, O_FREE);
      push_chain(descriptor[circuit].head, descriptor[circuit].tail, n);
      if descriptor[circuit].mode = FRAMEMODE then
        frame_cells := frame_cells - n;
      end;
    end;
    empty_descriptor(circuit);
    descriptor[circuit].mode := CLOSED;
    descriptor[circuit].discard := false;
    backlog[circuit] := false;
    queue_in[circuit] := 0;
    queue_out[circuit] := 0;
  end;
end;

ruleset circuit: circuit_t; mode: mode_t do
  rule "write circuit mode"
    mode != CLOSED & descriptor[circuit].mode != mode & descriptor[circuit].count = 0
  ==>
  begin
    descriptor[circuit].mode := mode;
    descriptor[circuit].discard := false;
  end;
end;

ruleset circuit: circuit_t do
  rule "timeout sweep frees a partial frame"
    descriptor[circuit].mode = FRAMEMODE & descriptor[circuit].count > 0
  ==>
  var n: count_t;
  begin
    n := descriptor[circuit].count;
    own_chain(descriptor[circuit].head, n, O_FREE);
    push_chain(descriptor[circuit].head, descriptor[circuit].tail, n);
    frame_cells := frame_cells - n;
    empty_descriptor(circuit);
  end;
end;

startstate
var
  first: boolean;
  previous: cell_t;
begin
  undefine link;
  first := true;
  for i: cell_t do
    if first then
      free_head := i;
      first := false;
    else
      link[previous].next := i;
    end;
    previous := i;
    link[i].eof := false;
    owner[i] := O_FREE;
  end;
  undefine order;
  undefine last_cell;
  free_count := NCELL;
  buffer_valid := false;
  undefine buffer_pointer;
  for c: circuit_t do
    undefine descriptor[c];
    descriptor[c].count := 0;
    descriptor[c].mode := CLOSED;
    descriptor[c].discard := false;
    backlog[c] := false;
    queue_in[c] := 0;
    queue_out[c] := 0;
  end;
  frame_in := 0;
  frame_out := 0;
  frame_cells := 0;
  frame_valid := false;
  undefine frame_head;
  undefine frame_tail;
  clear_message(received);
  clear_message(reply);
  clear_message(staged_cell);
  clear_message(staged_frame);
end;

-- checks

-- walk every list by its pointers: each cell is reached exactly once, by the list that owns it
function lists_consistent(): boolean;
var
  seen: array [cell_t] of boolean;
  pointer: cell_t;
  n: count_t;
  done: boolean;
begin
  for i: cell_t do
    seen[i] := false;
  end;

  if free_count > 0 then
    pointer := free_head;
    for i: count_t do
      if i < free_count then
        if seen[pointer] | owner[pointer] != O_FREE then
          return false;
        end;
        seen[pointer] := true;
        if i < free_count - 1 then
          if isundefined(link[pointer].next) then
            return false;
          end;
          pointer := link[pointer].next;
        end;
      end;
    end;
  end;

  for c: circuit_t do
    n := descriptor[c].count;
    if n > 0 then
      pointer := descriptor[c].head;
      for i: count_t do
        if i < n then
          if seen[pointer] | owner[pointer] != O_QUEUE then
            return false;
          end;
          seen[pointer] := true;
          if i < n - 1 then
            if isundefined(link[pointer].next) then
              return false;
            end;
            pointer := link[pointer].next;
          end;
        end;
      end;
      if pointer != descriptor[c].tail then
        return false;
      end;
    end;
  end;

  if frame_valid then
    pointer := frame_head;
    done := false;
    for i: count_t do
      if !done then
        if seen[pointer] | owner[pointer] != O_FRAME then
          return false;
        end;
        seen[pointer] := true;
        if pointer = frame_tail then
          done := true;
        else
          if isundefined(link[pointer].next) then
            return false;
          end;
          pointer := link[pointer].next;
        end;
      end;
    end;
    if !done then
      return false;
    end;
  end;

  for i: cell_t do
    if !seen[i] & (owner[i] = O_FREE | owner[i] = O_QUEUE | owner[i] = O_FRAME) then
      return false;
    end;
  end;
  return true;
end;

function in_flight_consistent(): boolean;
var n: count_t;
begin
  n := 0;
  for i: cell_t do
    if owner[i] = O_PREFETCH then
      if !buffer_valid | buffer_pointer != i then
        return false;
      end;
      n := n + 1;
    elsif owner[i] = O_INGRESS then
      if !(received.valid & !received.nobuf & received.pointer = i) & !(reply.valid & reply.pointer = i) then
        return false;
      end;
      n := n + 1;
    elsif owner[i] = O_STAGED then
      if !(staged_cell.valid & staged_cell.pointer = i) & !(staged_frame.valid & staged_frame.pointer = i) then
        return false;
      end;
      n := n + 1;
    end;
  end;
  return n = (buffer_valid ? 1 : 0) + ((received.valid & !received.nobuf) ? 1 : 0) + (reply.valid ? 1 : 0)
         + (staged_cell.valid ? 1 : 0) + (staged_frame.valid ? 1 : 0);
end;

function frame_cells_consistent(): boolean;
var n: count_t;
begin
  n := 0;
  for c: circuit_t do
    if descriptor[c].mode = FRAMEMODE then
      n := n + descriptor[c].count;
    end;
  end;
  return n = frame_cells;
end;

invariant "every cell in exactly one list or in flight"
  lists_consistent() & in_flight_consistent();

invariant "cells held by unfinished frames"
  frame_cells_consistent() & frame_cells <= CAP;

invariant "backlog bit marks a non-empty cell queue"
  forall c: circuit_t do
    backlog[c] = (descriptor[c].mode = CELLMODE & descriptor[c].count > 0)
  end;

liveness "every buffer can return to the free list"
  free_count = NCELL;
