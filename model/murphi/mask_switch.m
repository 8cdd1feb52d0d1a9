-- -----------------------------------------------------------------------------
-- mask_switch.m : lane striping and lane mask switch across the link
-- -----------------------------------------------------------------------------

-- =============================================================================
-- Sizes
-- =============================================================================

const
  LANES        : 3;
  ROWS         : 3;       -- payload rows per metaframe
  CAL_GROUPS   : 4;       -- calendar groups of 16 entries (CAL_LEN 64)
  SEQ_MOD      : 4;
  LINE_DEPTH   : 1;       -- words in flight per lane
  DESKEW_DEPTH : 1;       -- payload words buffered per lane
  MASK_WRITES  : 2;
  ALL_LANES    : 7;       -- 2^LANES - 1
  CORRUPT_ALL  : false;   -- let the diagnostic words of all lanes fail together

type
  lane_t   : 0 .. LANES - 1;
  mask_t   : 0 .. ALL_LANES;
  seq_t    : 0 .. SEQ_MOD - 1;
  cal_t    : 0 .. CAL_GROUPS - 1;
  slot_t   : 0 .. ROWS + 1;      -- 0 framing, 1..ROWS payload, ROWS+1 diagnostic
  kind_t   : enum { FRAMING, PAYLOAD, DIAGNOSTIC };

  -- Fields that a kind does not use stay undefined.
  word_t : record
    kind    : kind_t;
    stream  : boolean;           -- payload word of the stream (false: disabled lane fill)
    control : boolean;           -- stream word is a burst or idle control word
    seq     : seq_t;
    cal     : cal_t;             -- first calendar group of a control word
    mask    : mask_t;            -- mask announced in a diagnostic word
    crc_ok  : boolean;           -- diagnostic word passes CRC32
    first   : boolean;           -- first payload row of its metaframe
  end;

  line_t   : record
    count : 0 .. LINE_DEPTH;
    words : array [0 .. LINE_DEPTH - 1] of word_t;
  end;

  deskew_t : record
    count : 0 .. DESKEW_DEPTH;
    words : array [0 .. DESKEW_DEPTH - 1] of word_t;
  end;

-- =============================================================================
-- State
-- =============================================================================

var
  -- register interface
  lane_mask     : mask_t;
  mask_rejected : boolean;
  writes_left   : 0 .. MASK_WRITES;

  -- transmitter
  tx_slot       : slot_t;
  tx_announced  : mask_t;
  tx_mask       : mask_t;
  tx_seq        : seq_t;
  tx_cal        : cal_t;

  -- lanes with independent skew
  line          : array [lane_t] of line_t;

  -- receiver
  rx_slot       : array [lane_t] of slot_t;
  deskew        : array [lane_t] of deskew_t;
  rx_mask_next  : mask_t;
  rx_mask       : mask_t;
  rx_seq        : seq_t;
  rx_cal        : cal_t;

-- =============================================================================
-- Helpers
-- =============================================================================

function lane_on(mask : mask_t; lane : lane_t) : boolean;
var weight : 1 .. ALL_LANES + 1;
begin
  weight := 1;
  for i : lane_t do
    if i < lane then
      weight := weight * 2;
    endif;
  endfor;
  return (mask / weight) % 2 = 1;
end;

function subset(inner : mask_t; outer : mask_t) : boolean;
begin
  for l : lane_t do
    if lane_on(inner, l) & !lane_on(outer, l) then
      return false;
    endif;
  endfor;
  return true;
end;

function slot_kind(slot : slot_t) : kind_t;
begin
  if slot = 0 then
    return FRAMING;
  elsif slot = ROWS + 1 then
    return DIAGNOSTIC;
  else
    return PAYLOAD;
  endif;
end;

function next_slot(slot : slot_t) : slot_t;
begin
  if slot = ROWS + 1 then
    return 0;
  else
    return slot + 1;
  endif;
end;

function lines_have_room() : boolean;
begin
  for l : lane_t do
    if line[l].count = LINE_DEPTH then
      return false;
    endif;
  endfor;
  return true;
end;

procedure send(lane : lane_t; word : word_t);
begin
  line[lane].words[line[lane].count] := word;
  line[lane].count := line[lane].count + 1;
end;

-- =============================================================================
-- Register interface
-- =============================================================================

-- A write of zero is refused and the register keeps its value.
ruleset value : mask_t do
  rule "LANE_MASK write"
    writes_left > 0
  ==>
  begin
    writes_left := writes_left - 1;
    if value = 0 then
      mask_rejected := true;
    else
      lane_mask := value;
    endif;
  end;
endruleset;

-- =============================================================================
-- Transmitter
-- =============================================================================

rule "send framing words"
  lines_have_room() & slot_kind(tx_slot) = FRAMING
==>
var word : word_t;
begin
  undefine word;
  word.kind := FRAMING;
  for l : lane_t do
    send(l, word);
  endfor;
  tx_slot := next_slot(tx_slot);
end;

-- Bit l of kinds marks the word striped onto lane l as a control word.
ruleset kinds : mask_t do
  rule "send payload row"
    lines_have_room() & slot_kind(tx_slot) = PAYLOAD
  ==>
  var word : word_t;
  begin
    if tx_slot = 1 then
      tx_mask := tx_announced;
    endif;

    if subset(kinds, tx_mask) then
      for l : lane_t do
        undefine word;
        word.kind := PAYLOAD;
        word.first := (tx_slot = 1);
        if lane_on(tx_mask, l) then
          word.stream := true;
          word.seq := tx_seq;
          tx_seq := (tx_seq + 1) % SEQ_MOD;
          word.control := lane_on(kinds, l);
          if word.control then
            word.cal := tx_cal;
            tx_cal := (tx_cal + 1) % CAL_GROUPS;
          endif;
        else
          word.stream := false;
        endif;
        send(l, word);
      endfor;
      tx_slot := next_slot(tx_slot);
    endif;
  end;
endruleset;

-- Bit l of corrupt fails the CRC32 of lane l. With every lane failing, the
-- announcement is lost and the receiver keeps the old mask for a metaframe.
ruleset corrupt : mask_t do
  rule "send diagnostic words"
    lines_have_room() & slot_kind(tx_slot) = DIAGNOSTIC & (CORRUPT_ALL | corrupt != ALL_LANES)
  ==>
  var word : word_t;
  begin
    tx_announced := lane_mask;
    for l : lane_t do
      undefine word;
      word.kind := DIAGNOSTIC;
      word.mask := tx_announced;
      word.crc_ok := !lane_on(corrupt, l);
      send(l, word);
    endfor;
    tx_slot := next_slot(tx_slot);
  end;
endruleset;

-- =============================================================================
-- Receive lanes
-- =============================================================================

ruleset l : lane_t do
  rule "lane takes a word"
    line[l].count > 0 &
    (line[l].words[0].kind != PAYLOAD | deskew[l].count < DESKEW_DEPTH)
  ==>
  var word : word_t;
  begin
    word := line[l].words[0];
    for i : 0 .. LINE_DEPTH - 1 do
      if i + 1 < LINE_DEPTH then
        line[l].words[i] := line[l].words[i + 1];
      endif;
    endfor;
    undefine line[l].words[LINE_DEPTH - 1];
    line[l].count := line[l].count - 1;

    assert word.kind = slot_kind(rx_slot[l]) "framing word out of place";

    switch word.kind
    case DIAGNOSTIC:
      if word.crc_ok & word.mask != 0 then
        rx_mask_next := word.mask;
      endif;
    case PAYLOAD:
      assert word.first = (rx_slot[l] = 1) "first payload row out of place";
      deskew[l].words[deskew[l].count] := word;
      deskew[l].count := deskew[l].count + 1;
    endswitch;
    rx_slot[l] := next_slot(rx_slot[l]);
  end;
endruleset;

-- =============================================================================
-- Destripe
-- =============================================================================

function row_complete() : boolean;
begin
  for l : lane_t do
    if deskew[l].count = 0 then
      return false;
    endif;
  endfor;
  return true;
end;

rule "destripe a row"
  row_complete()
==>
var word  : word_t;
var first : boolean;
begin
  first := deskew[0].words[0].first;
  if first then
    rx_mask := rx_mask_next;
  endif;

  for l : lane_t do
    word := deskew[l].words[0];
    for i : 0 .. DESKEW_DEPTH - 1 do
      if i + 1 < DESKEW_DEPTH then
        deskew[l].words[i] := deskew[l].words[i + 1];
      endif;
    endfor;
    undefine deskew[l].words[DESKEW_DEPTH - 1];
    deskew[l].count := deskew[l].count - 1;

    assert word.first = first "rows not aligned";

    if lane_on(rx_mask, l) then
      assert word.stream "fill word taken as stream word";
      assert word.seq = rx_seq "stream word lost, repeated or out of order";
      rx_seq := (rx_seq + 1) % SEQ_MOD;
      if word.control then
        assert word.cal = rx_cal "calendar position broken";
        rx_cal := (rx_cal + 1) % CAL_GROUPS;
      endif;
    else
      assert !word.stream "stream word dropped on a disabled lane";
    endif;
  endfor;
end;

-- =============================================================================
-- Reset
-- =============================================================================

startstate "reset"
begin
  lane_mask := ALL_LANES;
  mask_rejected := false;
  writes_left := MASK_WRITES;

  tx_slot := 0;
  tx_announced := ALL_LANES;
  tx_mask := ALL_LANES;
  tx_seq := 0;
  tx_cal := 0;

  for l : lane_t do
    line[l].count := 0;
    undefine line[l].words;
    rx_slot[l] := 0;
    deskew[l].count := 0;
    undefine deskew[l].words;
  endfor;

  rx_mask_next := ALL_LANES;
  rx_mask := ALL_LANES;
  rx_seq := 0;
  rx_cal := 0;
end;

-- =============================================================================
-- Properties
-- =============================================================================

invariant "words in flight are bounded by the lane skew"
  forall l : lane_t do
    line[l].count + deskew[l].count <= LINE_DEPTH + DESKEW_DEPTH
  endforall;
