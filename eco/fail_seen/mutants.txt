# hand mutants of the lines that pdec_seq.patch adds, one a line: NAME: TEXT => REPLACEMENT
# TEXT must occur exactly once in the patched pdec_seq.sv. An empty REPLACEMENT drops it.

# register, where a register stuck at 1 or 0 is the inverted reset or set value
reset_lost: fail_seen     <= 1'b0; =>
reset_value_inverted: fail_seen     <= 1'b0; => fail_seen     <= 1'b1;
set_value_inverted: fail_seen <= 1'b1; => fail_seen <= 1'b0;

# set condition
condition_inverted: if (cw_done && !cw_pass) => if (!(cw_done && !cw_pass))
condition_stuck_0: if (cw_done && !cw_pass) => if (1'b0)
condition_stuck_1: if (cw_done && !cw_pass) => if (1'b1)
and_to_or: if (cw_done && !cw_pass) => if (cw_done || !cw_pass)
done_inverted: if (cw_done && !cw_pass) => if (!cw_done && !cw_pass)
done_stuck_0: if (cw_done && !cw_pass) => if (1'b0 && !cw_pass)
done_stuck_1: if (cw_done && !cw_pass) => if (1'b1 && !cw_pass)
pass_inverted: if (cw_done && !cw_pass) => if (cw_done && cw_pass)
pass_stuck_0: if (cw_done && !cw_pass) => if (cw_done && !1'b0)
pass_stuck_1: if (cw_done && !cw_pass) => if (cw_done && !1'b1)

# status bit 38
status_inverted: lift_err_seen, fail_seen, len_err_seen => lift_err_seen, !fail_seen, len_err_seen
status_stuck_0: lift_err_seen, fail_seen, len_err_seen => lift_err_seen, 1'b0, len_err_seen
status_stuck_1: lift_err_seen, fail_seen, len_err_seen => lift_err_seen, 1'b1, len_err_seen
