"""Outcomes of the fault cases, by the reset and recovery rules of the
specification ("Link training and failure detection", "Resets") and the link
protocol chapter."""

from . import formats as f
from .card import Outcome, expected_outcome

# two data bits of one staging word, an uncorrectable pattern for the (72,64) code
UPSET_MASK = 0x0000_1000_0000_0080

# the card drops the batch in progress with these reasons
# lane_spoil starts inside the batch's last frame, which then fails its
# check before the failure is detected
FRAME_FAULTS = ("crc", "lose_frame", "lane_spoil")
LINK_FAULTS = ("rx_reset", "clock_stop", "lane_stuck0", "lane_stuck1", "lane_invert")

# no effect on the outcomes; a tx_reset_unconfirmed falls after the host has
# accepted its batch, so the abort that follows is a repeat
QUIET_FAULTS = ("reg_reset", "egress_hold", "tx_reset_waiting", "tx_reset_unconfirmed", "confirm_stall")


def dropped(sequence, reason):
    return Outcome(sequence, "drop", reason)


def aborted(outcome):
    """A tx reset turns an unconfirmed end into an abort. A drop stays a drop,
    since an unconfirmed drop notice is sent again."""
    if outcome.kind != "end":
        return outcome
    return Outcome(outcome.sequence, "abort", f.REASON_EGRESS)


def block_of_word(outcome, word):
    """(partition, index into outcome.words) of staging word `word`.

    Block bases are the running sum of the padded block sizes, and empty
    partitions have no block, so the staging words follow the records in order.
    """
    index = 0
    base = 0
    while index < len(outcome.words):
        header = outcome.words[index]
        size = f.roundup(header >> 20 & 0x1FFFF, 8) // 8
        if base <= word < base + size:
            return header & 0xFF, index + 1 + word - base
        index += 1 + size
        base += size
    raise ValueError(f"staging word {word} lies beyond the blocks of batch {outcome.sequence}")


def staging_upset(outcome, word, mask=UPSET_MASK):
    """An uncorrectable error in a staging word read after its block header
    left: the word is sent as read and the partition is marked bad."""
    if outcome.kind != "end":
        raise ValueError(f"batch {outcome.sequence} has no blocks to upset")
    partition, index = block_of_word(outcome, word)
    words = list(outcome.words)
    words[index] ^= mask
    return Outcome(outcome.sequence, "end", 0, words, outcome.blocks, outcome.bad | 1 << partition)


def batch_outcome(sequence, data, faults):
    """Outcome of one batch under its own faults."""
    outcome = expected_outcome(sequence, data)
    for kind, argument in faults:
        if kind in FRAME_FAULTS:
            outcome = dropped(sequence, f.REASON_FRAME)
        elif kind in LINK_FAULTS:
            outcome = dropped(sequence, f.REASON_LINK)
        elif kind == "core_reset":
            # the card sends no notice, and the host takes the new epoch as the drop
            outcome = dropped(sequence, f.REASON_RESET)
        elif kind == "staging_double":
            outcome = staging_upset(outcome, argument)
        elif kind == "lose_notice":
            # the host closes the batch when a later card header passes it
            if outcome.kind == "end":
                outcome = Outcome(sequence, "lost")
        elif kind not in QUIET_FAULTS + ("tx_reset", "tx_reset_notices", "tx_reset_blocks"):
            raise ValueError(f"unknown fault {kind}")
    return outcome


def case_outcomes(batches):
    """Outcomes of a case, from (sequence, faults, data) for each batch.

    A tx_reset cuts its batch while the batch before it drains, which is
    aborted. A tx_reset_notices fault is placed where the end notices of its
    batch and of the next are both in the egress FIFO, so both are aborted,
    and a tx_reset_blocks fault while its own batch drains, which alone is
    aborted.
    """
    outcomes = [batch_outcome(sequence, data, faults) for sequence, faults, data in batches]
    for i, (_, faults, _) in enumerate(batches):
        kinds = [kind for kind, _ in faults]
        if "tx_reset" in kinds and i > 0:
            outcomes[i - 1] = aborted(outcomes[i - 1])
        if "tx_reset_blocks" in kinds:
            outcomes[i] = aborted(outcomes[i])
        if "tx_reset_notices" in kinds:
            for j in (i, i + 1):
                if j < len(outcomes):
                    outcomes[j] = aborted(outcomes[j])
    return outcomes
