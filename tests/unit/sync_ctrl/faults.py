"""Writes copies of rch_sync_ctrl.sv with one deliberate fault each, for the unit test to catch."""

import sys
from pathlib import Path

# name, text, replacement
FAULTS = [
    ("weak_run_zero_in_acquire", "if (!vb_weak)", "if (!vb_weak || slot_state == ACQUIRE)"),
    ("weak_run_kept_at_loss", "assign kept_weak_run = lose ? 8'd0 : next_weak_run;",
     "assign kept_weak_run = next_weak_run;"),
    ("weak_run_wraps", "else if (slot_weak_run == 8'hff)", "else if (1'b0)"),
    ("dropout_zero_active", "dropout_length != 8'd0 && ", ""),
    ("mark_beats_dropout", "SEARCH: begin\n                if (dropout) begin",
     "SEARCH: begin\n                if (dropout && !mark_found) begin"),
    ("acquisition_kept", "if (acquire_done)\n                        acquisition[t] <= 1'b0;", ""),
    ("acquisition_follows_state", "if (acquire_done)\n                        acquisition[t] <= 1'b0;",
     "acquisition[t] <= next_state == ACQUIRE;"),
    ("shift_cleared_at_loss", "shift_ring[1] <= next_shift;", "shift_ring[1] <= lose ? 15'd0 : next_shift;"),
    ("shift_held_in_acquire", "shift_ring[1] <= next_shift;",
     "shift_ring[1] <= slot_state == ACQUIRE ? slot_shift : next_shift;"),
    ("no_restart_at_loss", "restart[t] <= start[t] || (slot_hit[t] && lose);", "restart[t] <= start[t];"),
    ("restart_late", "restart[t] <= start[t] || (slot_hit[t] && lose);",
     "restart[t] <= start[t] || set_sync_lost[t];"),
    ("acquire_end_late", "ring_count_plus >= {5'd0, acq_length}", "ring_count_plus > {5'd0, acq_length}"),
    ("block_end_late", "ring_bytes_plus >= {block_words, 2'b00}", "ring_bytes_plus > {block_words, 2'b00}"),
    # Ring faults
    ("count_ring_short", "assign ring_count = count_ring[15];", "assign ring_count = count_ring[14];"),
    ("weak_ring_long", "assign ring_weak_run = weak_ring[15];", "assign ring_weak_run = weak_ring[0];"),
    ("empty_slot_updates", "        if (slot_active) begin\n            count_ring[1]",
     "        if (slot_enabled && slot_state != OFF) begin\n            count_ring[1]"),
    ("context_kept_at_disable", "assign coming_fresh = |(coming_select & (fresh | ~track_enable));",
     "assign coming_fresh = 1'b0;"),
    ("registers_read_for_slot_track",
     "coming_word_pointer = coming_word_pointer | (coming_select[t] ? word_pointer[t] : 6'd0);",
     "coming_word_pointer = coming_word_pointer | (slot_select[t] ? word_pointer[t] : 6'd0);"),
    ("state_read_for_slot_track",
     "coming_track_state = coming_track_state | (coming_select[t] ? state[t] : OFF);",
     "coming_track_state = coming_track_state | (slot_select[t] ? state[t] : OFF);"),
    ("select_for_next_track", "assign after_next_track = vb_track + 4'd2;",
     "assign after_next_track = vb_track + 4'd1;"),
    ("distance_from_slot_entry", "assign ring_difference = ring_shift ^ sync_mark[15:1];",
     "assign ring_difference = slot_shift ^ sync_mark[15:1];"),
]


def main(source, out):
    text = Path(source).read_text()
    for name, old, new in FAULTS:
        if text.count(old) != 1:
            sys.exit(f"fault {name}: text not found exactly once")
        directory = Path(out) / name
        directory.mkdir(parents=True, exist_ok=True)
        (directory / "rch_sync_ctrl.sv").write_text(text.replace(old, new))
        print(name)


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
