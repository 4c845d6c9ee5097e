# Leakage recovery settings for scone_kdt

# Margins
# Slack that every path keeps after the swaps, in ps. Set them from the
# correlation of the flow's timing with sign-off's.
set recovery_setup_margin 15
set recovery_hold_margin 5
# An endpoint that misses a margin before the swaps keeps its slack within
# this much, since the loads of swapped cells next to its path move it by
# hundredths of a ps.
set recovery_kept_tolerance 0.2

# Corners and modes
set recovery_typical_corner tt
set recovery_typical_tag TT
set recovery_setup_scenes {ss ss_shift}
set recovery_hold_scenes {ss tt ff ss_shift tt_shift ff_shift}

# Candidate groups, in the order that they get slack
set recovery_groups {
  hold_buffers {hold*}
  stacks {u_core.g_context[*].u_context.u_stack.*}
  merger_and_fifo {u_core.u_merger.* u_core.u_result_fifo.*}
  front_end {u_core.u_front_end.*}
  ring {u_ring.*}
  insert {u_core.u_insert.*}
  context_registers {
    u_core.g_context[*].u_context.g_entry[*].entry_q*
    u_core.g_context[*].u_context.query_q*
    u_core.g_context[*].u_context.tag_q*
    u_core.g_context[*].u_context.snapshot_q*
    u_core.g_context[*].u_context.radius_q*
    u_core.g_context[*].u_context.started_q*
    u_core.g_context[*].u_context.entry_last_q*
    u_core.g_context[*].u_context.write_pointer_q*
    u_core.g_context[*].u_context.read_pointer_q*
    u_core.g_context[*].u_context.count_q*
    u_core.g_context[*].u_context.held_q*
    u_core.g_context[*].u_context.u_start_round.*
  }
  rest {*}
}

# Masters kept out of RVT
# The kit's fast RVT view groups the arcs of these gates unlike its slow view,
# so with both loaded the timer passes by their A arcs at FF and their hold
# paths would go untimed.
set recovery_no_rvt_masters {XOR2x* XNOR2x* HAxp5*}

# Swap steps
# Each step is the old flavor, the new one and the expected growth of the
# cell's delay at SS, as a share of it. A cell is swapped only where its slack
# covers the margin and that growth.
set recovery_steps {
  L R 0.35
  SL R 0.7
  SL L 0.2
}
set recovery_batch_size 2000
set recovery_sweeps 3
set recovery_undo_rounds 8
set recovery_smallest_part 16
set recovery_shuffle_seed 7
