"""Timing of the serial figure unit of one delay engine, from the package constants."""

VECTOR_CYCLES = 64


def pass_pushes(start, P):
    """Cycles in which the moments of the selected vectors of one transform back enter the queue."""
    return [start + VECTOR_CYCLES * (vector + 1) for vector in range(2 * P.N_SEL)]


def record_cycles(pushes, P):
    """Cycle of each spread record when the unit takes an entry the cycle after its push at the
    earliest and the next entry the cycle after a record."""
    records, free = [], 0
    for push in pushes:
        take = max(push + 1, free)
        records.append(take + P.SPREAD_CYCLES - 1)
        free = take + P.SPREAD_CYCLES
    return records


def queue_peak(pushes, records, P):
    """Largest number of entries waiting in the queue, counted after each push."""
    takes = [record - P.SPREAD_CYCLES + 1 for record in records]
    return max(sum(1 for other in pushes if other <= push)
               - sum(1 for take in takes if take <= push) for push in pushes)


def group_latency(passes, P):
    """Latency of each group's last figure after its last push, for transform backs
    starting at the given cycles."""
    pushes = [push for start in passes for push in pass_pushes(start, P)]
    records = record_cycles(pushes, P)
    per_group = 2 * P.N_SEL
    return [records[end - 1] - pushes[end - 1]
            for end in range(per_group, len(pushes) + 1, per_group)], queue_peak(pushes, records, P)


def figure_fifo_depth(P):
    """Records one engine can have sent while out_format is stalled: two groups and a beam."""
    return 2 * 2 * P.N_SEL + 1
