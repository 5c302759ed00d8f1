const
  QUEUES: 2;
  SLOTS: 2;
  REGION: 5;

  -- one line per 64-byte block, so a fragment may end after any line
  MAX_LINES: 3;

type
  queue_t: 0..QUEUES-1;
  slot_t: 0..SLOTS-1;
  line_t: 0..REGION-1;
  count_t: 0..MAX_LINES;
  frames_t: 0..SLOTS;
  lines_t: 0..REGION;

  descriptor_t: record
    start: line_t;
    length: count_t;
    closed: boolean;
  end;

  line_state_t: record
    unread: boolean;
    index: slot_t;
    offset: count_t;
  end;

  context_t: record
    valid: boolean;
    index: slot_t;
    word: descriptor_t;
    sent: count_t;
    started: boolean;
    late: boolean;
  end;

  prefetch_t: record
    valid: boolean;
    index: slot_t;
    word: descriptor_t;
  end;

  read_t: record
    valid: boolean;
    queue: queue_t;
    index: slot_t;
    written: boolean;
    forwarded: boolean;
    word: descriptor_t;
  end;

var
  -- writer
  write_line: array [queue_t] of line_t;
  write_index: array [queue_t] of slot_t;
  held_frames: array [queue_t] of frames_t;
  held_lines: array [queue_t] of lines_t;
  open_valid: boolean;
  open_queue: queue_t;
  open_index: slot_t;
  open_start: line_t;
  open_lines: count_t;
  publish_due: boolean;

  -- published open-lines progress, one step behind the writer
  view_valid: boolean;
  view_queue: queue_t;
  view_index: slot_t;
  view_lines: count_t;

  -- release on its way to the writer
  release_valid: boolean;
  release_queue: queue_t;
  release_lines: lines_t;

  -- packet buffer and descriptor store
  buffer: array [queue_t] of array [line_t] of line_state_t;
  store: array [queue_t] of array [slot_t] of descriptor_t;

  -- scheduler
  context: array [queue_t] of context_t;
  prefetch: array [queue_t] of prefetch_t;
  read: read_t;
  waiting: array [queue_t] of frames_t;
  read_index: array [queue_t] of slot_t;

  -- checker
  expect_index: array [queue_t] of slot_t;

function next_line(line: line_t): line_t;
begin
  if line = REGION - 1 then
    return 0;
  end;
  return line + 1;
end;

function line_at(start: line_t; offset: count_t): line_t;
begin
  return (start + offset) % REGION;
end;

function next_slot(index: slot_t): slot_t;
begin
  return (index + 1) % SLOTS;
end;

procedure clear_context(queue: queue_t);
begin
  undefine context[queue];
  context[queue].valid := false;
end;

procedure clear_prefetch(queue: queue_t);
begin
  undefine prefetch[queue];
  prefetch[queue].valid := false;
end;

procedure clear_read();
begin
  undefine read;
  read.valid := false;
end;

procedure write_buffer(queue: queue_t; line: line_t; index: slot_t; offset: count_t);
begin
  if buffer[queue][line].unread then
    error "line overwritten before it was read";
  end;
  buffer[queue][line].unread := true;
  buffer[queue][line].index := index;
  buffer[queue][line].offset := offset;
end;

-- a descriptor word is in the store and not yet in a read, a prefetch
-- register or a context
function waiting_in_store(queue: queue_t; index: slot_t): boolean;
begin
  if waiting[queue] = 0 then
    return false;
  end;
  if read.valid & read.queue = queue then
    return waiting[queue] = 2 & index = next_slot(read_index[queue]);
  end;
  return index = read_index[queue] | waiting[queue] = 2;
end;

procedure scheduler_post(queue: queue_t; index: slot_t; word: descriptor_t);
begin
  if waiting[queue] = SLOTS then
    error "post to a ring that the scheduler holds full";
  end;
  if read.valid & read.queue = queue & read.index = index then
    error "post to a descriptor that is being read";
  end;

  -- bypass into an idle context
  if !context[queue].valid & !prefetch[queue].valid & waiting[queue] = 0
     & !(read.valid & read.queue = queue) then
    cover true "post bypass into an idle context";
    context[queue].valid := true;
    context[queue].index := index;
    context[queue].word := word;
    context[queue].sent := 0;
    context[queue].started := false;
    context[queue].late := false;
    read_index[queue] := next_slot(index);
  else
    waiting[queue] := waiting[queue] + 1;
  end;
end;

procedure scheduler_write_back(queue: queue_t; index: slot_t; length: count_t);
begin
  if context[queue].valid & context[queue].index = index then
    if context[queue].word.closed then
      error "write-back to a closed context";
    end;
    context[queue].word.closed := true;
    context[queue].word.length := length;
  elsif prefetch[queue].valid & prefetch[queue].index = index then
    prefetch[queue].word.closed := true;
    prefetch[queue].word.length := length;
  elsif read.valid & read.queue = queue & read.index = index then
    cover true "write-back while its prefetch read is in flight";
    read.written := true;
    read.forwarded := true;
    read.word := store[queue][index];
  elsif !waiting_in_store(queue, index) then
    error "write-back of a descriptor the scheduler does not hold";
  end;
end;

function available(queue: queue_t): count_t;
begin
  if context[queue].word.closed then
    return context[queue].word.length;
  end;
  if view_valid & view_queue = queue & view_index = context[queue].index then
    return view_lines;
  end;
  return 0;
end;

procedure release(queue: queue_t; lines: count_t);
begin
  release_valid := true;
  release_queue := queue;
  release_lines := lines;
  expect_index[queue] := next_slot(expect_index[queue]);
  clear_context(queue);
end;

startstate "reset"
begin
  for queue: queue_t do
    undefine write_line[queue];
    write_index[queue] := 0;
    held_frames[queue] := 0;
    held_lines[queue] := 0;
    for line: line_t do
      undefine buffer[queue][line];
      buffer[queue][line].unread := false;
    end;
    for index: slot_t do
      undefine store[queue][index];
    end;
    clear_context(queue);
    clear_prefetch(queue);
    waiting[queue] := 0;
    read_index[queue] := 0;
    expect_index[queue] := 0;
  end;
  open_valid := false;
  undefine open_queue;
  undefine open_index;
  undefine open_start;
  undefine open_lines;
  publish_due := false;
  view_valid := false;
  undefine view_queue;
  undefine view_index;
  undefine view_lines;
  release_valid := false;
  undefine release_queue;
  undefine release_lines;
  clear_read();
end;

-- writer

ruleset queue: queue_t; last: boolean do
  rule "admit and post"
    !open_valid & !publish_due
    & REGION - held_lines[queue] >= MAX_LINES & held_frames[queue] < SLOTS
  ==>
  var
    word: descriptor_t;
    index: slot_t;
  begin
    if held_frames[queue] = 0 then
      write_line[queue] := 0;
    end;
    index := write_index[queue];
    word.start := write_line[queue];
    word.closed := last;
    if last then
      word.length := 1;
    else
      word.length := MAX_LINES;
    end;

    write_buffer(queue, word.start, index, 0);
    store[queue][index] := word;
    scheduler_post(queue, index, word);

    write_index[queue] := next_slot(index);
    write_line[queue] := next_line(word.start);
    held_frames[queue] := held_frames[queue] + 1;
    held_lines[queue] := held_lines[queue] + 1;
    if !last then
      open_valid := true;
      open_queue := queue;
      open_index := index;
      open_start := word.start;
      open_lines := 1;
    end;
    publish_due := true;
  end;
endruleset;

ruleset last: boolean do
  rule "write line"
    open_valid & !publish_due & (last | open_lines < MAX_LINES - 1)
  ==>
  var
    queue: queue_t;
    line: line_t;
  begin
    queue := open_queue;
    line := write_line[queue];
    cover line < open_start "frame wraps from the limit to the base";
    write_buffer(queue, line, open_index, open_lines);
    write_line[queue] := next_line(line);
    held_lines[queue] := held_lines[queue] + 1;
    open_lines := open_lines + 1;
    if last then
      store[queue][open_index].closed := true;
      store[queue][open_index].length := open_lines;
      scheduler_write_back(queue, open_index, open_lines);
      open_valid := false;
      undefine open_queue;
      undefine open_index;
      undefine open_start;
      undefine open_lines;
    end;
    publish_due := true;
  end;
endruleset;

rule "publish open lines"
  publish_due
==>
begin
  view_valid := open_valid;
  if open_valid then
    view_queue := open_queue;
    view_index := open_index;
    view_lines := open_lines;
  else
    undefine view_queue;
    undefine view_index;
    undefine view_lines;
  end;
  publish_due := false;
end;

rule "take release"
  release_valid
==>
begin
  if held_frames[release_queue] = 0 | held_lines[release_queue] < release_lines then
    error "release of lines the writer does not hold";
  end;
  held_frames[release_queue] := held_frames[release_queue] - 1;
  held_lines[release_queue] := held_lines[release_queue] - release_lines;
  if held_frames[release_queue] = 0 then
    undefine write_line[release_queue];
  end;
  release_valid := false;
  undefine release_queue;
  undefine release_lines;
end;

-- scheduler

ruleset queue: queue_t do
  rule "prefetch read"
    !read.valid & !prefetch[queue].valid & waiting[queue] > 0
  ==>
  begin
    read.valid := true;
    read.queue := queue;
    read.index := read_index[queue];
    read.written := false;
    read.forwarded := false;
  end;

  rule "prefetch return"
    read.valid & read.queue = queue
  ==>
  begin
    if read.written & !read.forwarded then
      error "read of a descriptor under write returned undefined data";
    end;
    prefetch[queue].valid := true;
    prefetch[queue].index := read.index;
    if read.forwarded then
      prefetch[queue].word := read.word;
    else
      prefetch[queue].word := store[queue][read.index];
    end;
    read_index[queue] := next_slot(read.index);
    waiting[queue] := waiting[queue] - 1;
    clear_read();
  end;

  rule "load context"
    !context[queue].valid & prefetch[queue].valid
  ==>
  begin
    context[queue].valid := true;
    context[queue].index := prefetch[queue].index;
    context[queue].word := prefetch[queue].word;
    context[queue].sent := 0;
    context[queue].started := false;
    context[queue].late := false;
    clear_prefetch(queue);
  end;

  rule "issue line"
    context[queue].valid & !context[queue].late & !release_valid
    & context[queue].sent < available(queue)
  ==>
  var
    line: line_t;
    sent: count_t;
  begin
    sent := context[queue].sent;
    if sent = 0 & context[queue].index != expect_index[queue] then
      error "frame sent out of queue order";
    end;
    line := line_at(context[queue].word.start, sent);
    if !buffer[queue][line].unread
       | buffer[queue][line].index != context[queue].index
       | buffer[queue][line].offset != sent then
      error "line read before its frame wrote it";
    end;
    undefine buffer[queue][line];
    buffer[queue][line].unread := false;
    cover exists other: queue_t do
            other != queue & context[other].valid & context[other].started
          end
      "line issued while another queue has a frame in progress";
    context[queue].sent := sent + 1;
    context[queue].started := true;
    if context[queue].word.closed & sent + 1 = context[queue].word.length then
      release(queue, context[queue].word.length);
    end;
  end;
endruleset;

rule "deadline passes"
  context[1].valid & !context[1].started & !context[1].late
==>
begin
  context[1].late := true;
end;

rule "late drop"
  context[1].valid & context[1].late & context[1].word.closed & !release_valid
==>
var
  line: line_t;
begin
  cover true "late drop";
  if context[1].index != expect_index[1] then
    error "late frame dropped out of queue order";
  end;
  line := context[1].word.start;
  for offset: count_t do
    if offset < context[1].word.length then
      undefine buffer[1][line];
      buffer[1][line].unread := false;
      line := next_line(line);
    end;
  end;
  release(1, context[1].word.length);
end;

invariant "writer and scheduler count the same frames"
  forall queue: queue_t do
    held_frames[queue] = waiting[queue]
      + (context[queue].valid ? 1 : 0) + (prefetch[queue].valid ? 1 : 0)
      + (release_valid & release_queue = queue ? 1 : 0)
  end;
