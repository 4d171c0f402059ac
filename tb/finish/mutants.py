"""Mutants of the finish-time unit's grant rules and holds, for make finish-bench-mutants.

Each mutant is a copy of the unit with one edit that breaks a rule of the interface's Early close or
Finish times as they stand after release 2.1, with the wait conditions of a84dbc3 and the count of
6ea96f8. The unit testbench must fail on every one of them.
The copies go into the build folder; the RTL itself is never touched.

    python3 tb/finish/mutants.py RTL OUT_DIR

writes OUT_DIR/NAME/rtl/top/sch_finish.sv and the package beside it for each mutant, and prints
one line per mutant: its name and what it breaks.
"""

import shutil
import sys
from pathlib import Path

RULES_2_3 = (
    "      end else if ((good & pattern_asking & waitable) != '0) begin\n"
    "        wait_from = good & pattern_asking & waitable;\n"
    "      end else if ((can_first & steady & ~pattern_asking) != '0) begin\n"
    "        wait_from = '0;\n"
)
RULES_3_2 = (
    "      end else if ((can_first & steady & ~pattern_asking) != '0) begin\n"
    "        wait_from = '0;\n"
    "      end else if ((good & pattern_asking & waitable) != '0) begin\n"
    "        wait_from = good & pattern_asking & waitable;\n"
)
WAIT_RULE = "if ((word_valid || ingress_busy || others_held) && (carrier_active & (carrier_active - 1'b1)) != '0) begin"
REACH = "within_reach = word_valid ? (word_first ? word_mask : word_carrier) : '0;"

MUTANTS = [
    ("full_frame_holds", "every overhead charge holds its carrier, as in release 2.1",
     "busy_before[c] = (closing_charge[c] & overhead_open[c]) |",
     "busy_before[c] = overhead_valid[c] | overhead_open[c] |"),
    ("grant_hold_ends_at_report", "a granted early close holds only until its report, not until its charge lands",
     "busy_before[c] = (closing_charge[c] & overhead_open[c]) |",
     "busy_before[c] ="),
    ("no_chain", "a later charge reported while the granted frame's charge is on its way does not hold",
     "closing_charge <= (overhead_valid & close_hold) | (closing_charge & overhead_open);",
     "closing_charge <= (overhead_valid & close_hold) | (closing_charge & overhead_open & ~overhead_valid);"),
    ("lowest_waiter", "the lowest carrier of the rule's set waits instead of the highest",
     "        if (wait_from[c]) begin",
     "        if (wait_from[c] && pattern_pick == '0) begin"),
    ("pending_ignored", "a carrier with a pending setting counts for rules 1 and 3",
     "steady = ~setting_pending;",
     "steady = '1;"),
    ("roomy_ignored", "room for a long packet plays no part in rules 1 and 2",
     "good = can_first & roomy;",
     "good = can_first;"),
    ("room_first_ignored", "a carrier whose bank or descriptor FIFO is full can take a first word",
     "can_first = carrier_active & ~busy_before & room_first &",
     "can_first = carrier_active & ~busy_before &"),
    ("two_closed_ignored", "a carrier whose partition holds two closed frames can take a first word",
     "can_first = carrier_active & ~busy_before & room_first & ~two_closed;",
     "can_first = carrier_active & ~busy_before & room_first;"),
    ("two_closed_at_equal", "a carrier whose Q equals its newest frame counts as holding two closed frames",
     "two_closed[c] = closed_bytes[c] > ROOM_BITS'(newest_frame[c]);",
     "two_closed[c] = closed_bytes[c] >= ROOM_BITS'(newest_frame[c]);"),
    ("rules_2_3_swapped", "rule 3 goes ahead of rule 2",
     RULES_2_3, RULES_3_2),
    ("empty_grants_all", "with ingress empty every request is granted",
     "(word_valid || ingress_busy || others_held)",
     "(word_valid || ingress_busy)"),
    ("empty_counts_waiter", "with ingress empty the waiting carrier's own request counts as another asking",
     "others_table[r] = (carrier_active & (busy_before | pattern_asking) & ~pattern_pick) != '0;",
     "others_table[r] = (carrier_active & (busy_before | pattern_asking)) != '0;"),
    ("lone_carrier_waits", "a wait applies with one active carrier",
     WAIT_RULE,
     "if (word_valid || ingress_busy || others_held) begin"),
    # The wait conditions of a84dbc3
    ("selectable_no_mask", "a carrier outside the mask of the words that wait can wait",
     "selectable = eligible & (word_valid ? word_mask : wait_mask);",
     "selectable = eligible;"),
    ("selectable_no_eligible", "a carrier that is not eligible can wait",
     "selectable = eligible & (word_valid ? word_mask : wait_mask);",
     "selectable = (word_valid ? word_mask : wait_mask);"),
    ("mask_not_kept", "while no data word is at the select stage the mask on the port counts, not the last data word's",
     "selectable = eligible & (word_valid ? word_mask : wait_mask);",
     "selectable = eligible & word_mask;"),
    ("wait_over_low", "no wait ends by the limit",
     "waitable = selectable & ~wait_over;",
     "waitable = selectable;"),
    ("limit_far", "the limit is the data field in bytes plus 20, four times L",
     "wait_limit[c] = WAIT_BITS'(setting_data[c][active_setting[c]] >> 2) + WAIT_EXTRA;",
     "wait_limit[c] = WAIT_BITS'(setting_data[c][active_setting[c]]) + WAIT_EXTRA;"),
    # The count of 6ea96f8: only cycles whose word the waiting carrier could take
    ("count_every_cycle", "every cycle of a wait counts, as in a84dbc3",
     REACH,
     "within_reach = '1;"),
    ("count_never", "no cycle counts, so no wait ends by the limit",
     REACH,
     "within_reach = '0;"),
    ("count_any_word", "every data word counts, the later words of another carrier's packet included",
     REACH,
     "within_reach = word_valid ? '1 : '0;"),
    ("count_later_by_mask", "a later word counts for the carriers of its stream's mask, not its packet's carrier",
     REACH,
     "within_reach = word_valid ? word_mask : '0;"),
    ("count_without_word", "a cycle without a data word counts, configuration words included",
     REACH,
     "within_reach = word_valid ? (word_first ? word_mask : word_carrier) : '1;"),
    ("limit_one_late", "a wait ends one counted cycle after L",
     "limit_reached[c] = wait_count >= wait_limit[c];",
     "limit_reached[c] = wait_count > wait_limit[c];"),
    ("limit_one_early", "a wait ends one counted cycle before L",
     "limit_reached[c] = wait_count >= wait_limit[c];",
     "limit_reached[c] = wait_count + 1'b1 >= wait_limit[c];"),
    ("count_not_restarted", "the count goes on when the waiting carrier changes",
     "wait_cycles <= WAIT_BITS'(wait_counted);",
     "wait_cycles <= wait_count;"),
    ("count_restarts_at_one", "a new wait's first cycle counts whatever its word",
     "wait_cycles <= WAIT_BITS'(wait_counted);",
     "wait_cycles <= WAIT_BITS'(close_wait != '0);"),
]


def main():
    rtl = Path(sys.argv[1])
    out = Path(sys.argv[2])
    source = rtl.read_text()
    package = rtl.parent.parent / "common" / "holbaek_pkg.sv"
    for name, what, old, new in MUTANTS:
        if source.count(old) != 1:
            sys.exit(f"mutant {name}: the text it edits occurs {source.count(old)} times in {rtl}, not once")
        top = out / name / "rtl" / "top"
        common = out / name / "rtl" / "common"
        top.mkdir(parents=True, exist_ok=True)
        common.mkdir(parents=True, exist_ok=True)
        (top / "sch_finish.sv").write_text(source.replace(old, new))
        shutil.copyfile(package, common / "holbaek_pkg.sv")
        print(f"{name} {what}")


if __name__ == "__main__":
    main()
