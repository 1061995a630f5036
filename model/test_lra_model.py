"""Self-test of the reference model; runs under pytest or as a plain script."""

import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from lra_model import Block, Link, Photonics
from lra_words import (
    ALL_LANES, CHANNELS, IDLE_WORD, LAMBDAS, SKIP_WORD, TRAIN_INTERVAL, TX_FIFO_DEPTH, classify_word, flit_words,
    key_after, key_next, key_seed, make_marker, marker_check, training_marker, words_flit,
)


class Adapter:
    """D2D adapter of one channel: sends while it holds a TX credit, takes every RX flit."""

    def __init__(self, end, flits):
        self.end = end
        self.queue = list(flits)
        self.sent = []
        self.received = []
        self.tx_credits = 0
        self.rx_credit = 0
        self.was_ready = False

    def before_cycle(self):
        if self.end.ready and not self.was_ready:
            self.tx_credits = TX_FIFO_DEPTH
        self.was_ready = self.end.ready
        if self.end.ready and self.queue and self.tx_credits > 0:
            flit = self.queue.pop(0)
            self.end.send(flit)
            self.sent.append(flit)
            self.tx_credits -= 1

    def after_cycle(self, rx_flit):
        self.tx_credits += self.end.tx.credit
        self.rx_credit = 0
        if rx_flit is not None:
            self.received.append(rx_flit)
            self.rx_credit = 1


def random_flits(count, seed):
    generator = random.Random(seed)
    return [generator.getrandbits(512) for _ in range(count)]


def run(link, adapters_a, adapters_b, cycles):
    for _ in range(cycles):
        for adapter in adapters_a + adapters_b:
            adapter.before_cycle()
        out_a, out_b = link.cycle([adapter.rx_credit for adapter in adapters_a],
                                  [adapter.rx_credit for adapter in adapters_b])
        for adapter, flit in zip(adapters_a + adapters_b, out_a + out_b):
            adapter.after_cycle(flit)


def linked_pair(skews_ab, skews_ba, enable=ALL_LANES, photonics=None):
    a = Block(photonics)
    b = Block()
    for block in (a, b):
        for end in block.ends:
            end.lane_enable = enable
    link = Link(a, b, [skews_ab] * CHANNELS, [skews_ba] * CHANNELS)
    return a, b, link


def test_golden_words():
    assert marker_check(0) == 0x0E10
    marker = make_marker(0, 1, 0xFF)
    assert classify_word(marker) == "marker"
    assert classify_word(marker ^ 1) == "data"
    assert classify_word(IDLE_WORD) == "idle" and classify_word(SKIP_WORD) == "skip"
    assert key_after(0, 0) == key_seed(0) == 0x243F_6A88_85A3_08D2
    assert key_after(3, 2) == key_next(key_next(key_seed(3)))
    assert training_marker(0xFF, True) != training_marker(0xFF, False)


def round_trip(enable, skews_ab, skews_ba, count=120):
    a, b, link = linked_pair(skews_ab, skews_ba, enable)
    a.leave_reset()
    b.leave_reset()
    flits_ab = random_flits(count, 11)
    flits_ba = random_flits(count, 12)
    adapters_a = [Adapter(a.ends[0], flits_ab)] + [Adapter(end, []) for end in a.ends[1:]]
    adapters_b = [Adapter(b.ends[0], flits_ba)] + [Adapter(end, []) for end in b.ends[1:]]
    run(link, adapters_a, adapters_b, 400 + 2 * count)
    assert a.ends[0].link_up() and b.ends[0].link_up()
    assert a.ends[0].rx.mask == enable and b.ends[0].tx.mask == enable
    assert adapters_b[0].received == flits_ab
    assert adapters_a[0].received == flits_ba
    assert not a.ends[0].rx.error and not b.ends[0].rx.error


def test_round_trip_eight_lanes():
    round_trip(ALL_LANES, [0, 3, 1, 6, 2, 5, 4, 5], [5, 0, 2, 1, 6, 3, 6, 4])


def test_round_trip_seven_lanes():
    round_trip(0x7F, [1, 0, 4, 3, 6, 2, 5, 7], [0, 6, 1, 6, 2, 5, 3, 4])


def test_payload_with_codes():
    # the first data cycle after training uses the seeds, so word 0 scrambles to the idle code on lane 0
    words = [IDLE_WORD ^ key_seed(0), IDLE_WORD, SKIP_WORD, make_marker(0, 1, 0xFF),
             training_marker(0xFF, True), make_marker(0, 0, 0), 0, (1 << 64) - 1]
    flits = [words_flit(words)] + random_flits(20, 13) + [words_flit(list(reversed(words)))]
    a, b, link = linked_pair([2] * LAMBDAS, [3] * LAMBDAS)
    a.leave_reset()
    b.leave_reset()
    adapters_a = [Adapter(end, flits if end.channel == 0 else []) for end in a.ends]
    adapters_b = [Adapter(end, []) for end in b.ends]
    skips = []
    original = a.ends[0].tx.cycle

    def watch(*arguments):
        out = original(*arguments)
        skips.extend(lane for lane, word in enumerate(out) if word == SKIP_WORD)
        return out

    a.ends[0].tx.cycle = watch
    run(link, adapters_a, adapters_b, 500)
    assert 0 in skips
    assert adapters_b[0].received == flits
    assert flit_words(adapters_b[0].received[0]) == words


def test_retune_exchange():
    photonics = Photonics(retune_cycles=60, release_cycles=6)
    a, b, link = linked_pair([0, 1, 2, 5, 0, 1, 2, 3], [3, 2, 1, 6, 3, 2, 1, 0], photonics=photonics)
    a.leave_reset()
    b.leave_reset()
    flits_ab = random_flits(400, 21)
    flits_ba = random_flits(400, 22)
    adapters_a = [Adapter(a.ends[0], flits_ab)] + [Adapter(end, []) for end in a.ends[1:]]
    adapters_b = [Adapter(b.ends[0], flits_ba)] + [Adapter(end, []) for end in b.ends[1:]]
    run(link, adapters_a, adapters_b, 300)
    assert a.ends[0].link_up() and b.ends[0].link_up()

    seen = {"b_drained": False, "cut_ok": True, "rebased": True, "steps": []}
    lane = 1 << 3

    def observe():
        steps = seen["steps"]
        if not steps or steps[-1] != a.sequencer.step:
            steps.append(a.sequencer.step)
        if a.sequencer.pctl_req:
            masks = a.ends[0].tx.mask | a.ends[0].rx.mask | b.ends[0].tx.mask | b.ends[0].rx.mask
            seen["cut_ok"] &= not masks & lane

            # lane 3 is the latest lane both ways, so the drain re-base brings another lane to offset zero
            for end in (a.ends[0], b.ends[0]):
                seen["rebased"] &= min(end.rx.lanes[k].offset for k in range(8) if end.rx.mask >> k & 1) == 0
        if not (b.ends[0].tx.mask | b.ends[0].rx.mask) & lane:
            seen["b_drained"] = True

    a.sequencer.command(0, lane)
    for _ in range(1200):
        observe()
        run(link, adapters_a, adapters_b, 1)
    assert seen["steps"][:5] == ["drain", "request", "release", "readmit", "idle"]
    assert seen["b_drained"] and seen["cut_ok"] and seen["rebased"]
    assert a.sequencer.step == "idle" and not a.sequencer.timeout and not a.sequencer.refused
    assert a.ends[0].tx.mask == a.ends[0].rx.mask == b.ends[0].tx.mask == ALL_LANES
    assert a.ends[0].rx.expected == b.ends[0].rx.expected == 3
    assert adapters_b[0].received == flits_ab and adapters_a[0].received == flits_ba
    assert not a.ends[0].rx.error and not b.ends[0].rx.error
    assert a.ends[0].buffer.credits == b.ends[0].buffer.credits == 8


def test_far_training_after_drain():
    # B retrains while lane 3 is out for A's retune. B's target has lost lane 3
    # with A's drain, so its training markers must leave lane 3 out, and A's
    # receiver, aligned on seven lanes, must take them without searching again.
    photonics = Photonics(retune_cycles=600, release_cycles=6)
    a, b, link = linked_pair([0, 1, 2, 5, 0, 1, 2, 3], [3, 2, 1, 6, 3, 2, 1, 0], photonics=photonics)
    a.leave_reset()
    b.leave_reset()
    flits_ab = random_flits(900, 41)
    flits_ba = random_flits(900, 42)
    adapters_a = [Adapter(a.ends[0], flits_ab)] + [Adapter(end, []) for end in a.ends[1:]]
    adapters_b = [Adapter(b.ends[0], flits_ba)] + [Adapter(end, []) for end in b.ends[1:]]
    run(link, adapters_a, adapters_b, 300)
    assert a.ends[0].link_up() and b.ends[0].link_up()

    lane = 1 << 3
    a.sequencer.command(0, lane)
    for _ in range(400):
        if a.sequencer.step == "request":
            break
        run(link, adapters_a, adapters_b, 1)
    assert a.sequencer.step == "request"

    markers = []
    original = b.ends[0].tx.cycle

    def watch(*arguments):
        out = original(*arguments)
        lanes = sum(1 << k for k, word in enumerate(out) if classify_word(word) == "marker")
        if lanes and b.ends[0].tx.mode == "train":
            markers.append((lanes, b.ends[0].tx.mask))
        return out

    b.ends[0].tx.cycle = watch
    b.ends[0].tx.enter_training()
    relinked = False
    for _ in range(2000):
        run(link, adapters_a, adapters_b, 1)
        if a.sequencer.step == "request" and b.ends[0].tx.mode == "run" and a.ends[0].rx.aligned:
            relinked = True
        if a.sequencer.step == "idle":
            break
    assert markers and all(marker == (ALL_LANES & ~lane, ALL_LANES & ~lane) for marker in markers), markers[:3]
    assert relinked and a.ends[0].rx.mode == "aligned"
    assert a.sequencer.step == "idle" and not a.sequencer.timeout and not a.sequencer.refused
    assert a.ends[0].tx.mask == a.ends[0].rx.mask == b.ends[0].tx.mask == b.ends[0].rx.mask == ALL_LANES
    run(link, adapters_a, adapters_b, 300)
    assert adapters_b[0].received == flits_ab and adapters_a[0].received == flits_ba
    assert not a.ends[0].rx.error and not b.ends[0].rx.error


def test_training_with_one_end_late():
    a, b, link = linked_pair([1, 1, 3, 2, 5, 4, 7, 6], [0, 0, 0, 0, 6, 6, 6, 6])
    flits = random_flits(40, 31)
    adapters_a = [Adapter(a.ends[0], flits)] + [Adapter(end, []) for end in a.ends[1:]]
    adapters_b = [Adapter(end, []) for end in b.ends]
    a.leave_reset()
    run(link, adapters_a, adapters_b, 700)
    assert a.ends[0].tx.mode == "train" and not a.ends[0].rx.aligned
    b.leave_reset()
    run(link, adapters_a, adapters_b, 400)
    assert a.ends[0].link_up() and b.ends[0].link_up()
    assert adapters_b[0].received == flits


def realign_after_training_mask_change(enable_before, enable_after, skews_ab, offset):
    """Cycles from A's marker with the new mask to B's realignment, and whether B searched in between."""
    a, b, link = linked_pair(skews_ab, [2] * LAMBDAS)
    a.ends[0].lane_enable = enable_before
    a.leave_reset()
    b.leave_reset()
    adapters_a = [Adapter(end, []) for end in a.ends]
    adapters_b = [Adapter(end, []) for end in b.ends]
    run(link, adapters_a, adapters_b, 400)
    assert a.ends[0].link_up() and b.ends[0].rx.aligned and b.ends[0].rx.mask == enable_before

    markers = []
    original = a.ends[0].tx.cycle

    def watch(*arguments):
        out = original(*arguments)
        if any(word == training_marker(enable_after, True, enable_after) for word in out):
            markers.append(cycle[0])
        return out

    cycle = [0]
    a.ends[0].tx.cycle = watch
    a.ends[0].tx.enter_training()
    run(link, adapters_a, adapters_b, offset)
    a.ends[0].lane_enable = enable_after
    lost = realigned = None
    searched_early = False
    for cycle[0] in range(1, 200):
        run(link, adapters_a, adapters_b, 1)
        receiver = b.ends[0].rx
        if lost is None and not receiver.aligned:
            lost = cycle[0]
        elif lost is not None and realigned is None:
            if receiver.aligned:
                realigned = cycle[0]
            elif receiver.search is not None and markers and cycle[0] < markers[0] + TRAIN_INTERVAL:
                searched_early = True
    assert markers and lost is not None and realigned is not None
    assert b.ends[0].rx.mask == enable_after
    return realigned - markers[0], searched_early


def test_training_mask_change_aligns_on_next_marker():
    # a drop, with the LANE_ENABLE write at every point of the interval
    for offset in range(TRAIN_INTERVAL):
        cycles, _ = realign_after_training_mask_change(ALL_LANES, 0xF7, [1, 0, 4, 3, 6, 2, 5, 5], offset)
        assert cycles // TRAIN_INTERVAL == 1, (offset, cycles)

    # A join whose lane is later than every lane of the receive mask: a search
    # starts on that lane's copy of the marker and fails, so again the next one
    for offset in (0, 5, 11):
        cycles, searched_early = realign_after_training_mask_change(0xF7, ALL_LANES, [1, 2, 3, 7, 1, 2, 3, 4], offset)
        assert cycles // TRAIN_INTERVAL == 1 and searched_early, (offset, cycles, searched_early)


if __name__ == "__main__":
    failed = 0
    for name, function in sorted(globals().items()):
        if name.startswith("test_") and callable(function):
            try:
                function()
                print(f"PASS {name}")
            except AssertionError as error:
                failed += 1
                print(f"FAIL {name}: {error!r}")
    sys.exit(1 if failed else 0)
