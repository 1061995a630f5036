"""Transaction-level reference model of Coronado-LRA, stepped one core cycle at a time.

A channel end holds the transmitter (FIFO, striping, scrambler, markers, training), the receiver
(gearbox slip, deskew rings, majority rule, collection), the lane-set change rules and the RX buffer
with its credits. A block holds four channel ends and the sequencer. Two blocks are joined by
LaneLink objects, which delay each lane's 32-bit PHY words by a whole number of lane cycles.
"""

from collections import deque
import random

from lra_words import (
    ALL_LANES, CHANNELS, D2D_RX_CREDITS, DATA, DESKEW_DEPTH, DRAIN_IDLE_CYCLES, IDLE, IDLE_WORD,
    LAMBDAS, MARKER, MARKER_FLAG_ALIGNED, RX_BUFFER_DEPTH, SEARCH_WAIT, SKIP, SKIP_WORD, TRAIN_CONFIRM,
    TRAIN_INTERVAL, TX_FIFO_DEPTH, WORDS_PER_FLIT, classify_word, key_next, key_seed, lanes_of,
    make_marker, marker_fields, next_sequence, popcount, training_marker, words_flit,
)

PHY_MASK = (1 << 32) - 1
SEQ_TIMEOUT = 4096
DRAIN_SETTLE = 64


class Transmitter:
    def __init__(self, end):
        self.end = end
        self.mode = "reset"
        self.fifo = deque()
        self.head_word = 0
        self.keys = [key_seed(lane) for lane in range(LAMBDAS)]
        self.mask = 0
        self.target = 0
        self.announced = ALL_LANES
        self.far_request = ALL_LANES
        self.far_training = 0
        self.sequence = 1
        self.tail = 0
        self.timer = 0
        self.confirm = 0
        self.credit = 0

    def reset(self):
        self.__init__(self.end)

    def leave_reset(self):
        self.mode = "train"
        self.timer = 0
        self.confirm = 0

    def enter_training(self):
        if self.mode != "run":
            return
        self.mode = "train"
        self.timer = 0
        self.confirm = 0

        # the far receiver drops the partial flit, so the head flit goes again from word 0
        self.head_word = 0

    def reseed(self):
        self.keys = [key_seed(lane) for lane in range(LAMBDAS)]

    def took_marker(self, far_request, training):
        """The receiver took a marker: keep the far end's request, and hold changes while it trains."""
        self.far_request = far_request
        if training:
            self.far_training = TRAIN_INTERVAL

    def cycle(self, request, rx_aligned, far_aligned):
        """One core cycle; returns the eight lane words."""
        out = [IDLE_WORD] * LAMBDAS
        self.credit = 0
        if self.mode == "reset":
            return out

        # a lane follows the far end's request, except one we newly request, which joins at once
        self.target = request & (self.far_request | ~self.announced)
        far_training = self.far_training > 0
        self.far_training = max(self.far_training - 1, 0)

        # training marker every TRAIN_INTERVAL cycles; data starts where the next one would be
        if self.mode == "train":
            if self.timer == 0 and self.confirm == TRAIN_CONFIRM and rx_aligned and far_aligned:
                self.mode = "run"
                self.sequence = 1
                self.tail = 0
            else:
                if self.timer == 0:
                    # no lane in common keeps the last mask; the old lanes carry the marker too
                    if not self.target:
                        self.target = self.mask
                    previous = self.mask
                    self.mask = self.target
                    self.announced = request
                    for lane in lanes_of(previous | self.target):
                        out[lane] = training_marker(self.target, rx_aligned, request)
                    self.reseed()
                    if not (rx_aligned and far_aligned):
                        self.confirm = 0
                    elif previous != self.mask or self.confirm == TRAIN_CONFIRM:
                        self.confirm = 1
                    else:
                        self.confirm += 1
                self.timer = (self.timer + 1) % TRAIN_INTERVAL
                return out

        # idle tail after a drain
        if self.tail > 0:
            self.tail -= 1
            return out

        # change marker on the old lanes and on the joining lanes; one that keeps the mask only announces
        if (self.mask != self.target or request != self.announced) and self.target and not far_training:
            marker = make_marker(0, self.sequence, self.target, request)
            for lane in lanes_of(self.mask | self.target):
                out[lane] = marker
            drain = (self.mask & ~self.target) != 0 and (self.target & ~self.mask) == 0
            self.mask = self.target
            self.announced = request
            self.sequence = next_sequence(self.sequence)
            self.reseed()
            if drain:
                self.tail = DRAIN_IDLE_CYCLES
            return out

        # data from the lowest active lane; a word that would scramble to a code waits behind a skip
        for lane in lanes_of(self.mask):
            if not self.fifo:
                break
            word = (self.fifo[0] >> (64 * self.head_word)) & ((1 << 64) - 1)
            scrambled = word ^ self.keys[lane]
            self.keys[lane] = key_next(self.keys[lane])
            if classify_word(scrambled) != DATA:
                out[lane] = SKIP_WORD
                break
            out[lane] = scrambled
            self.head_word += 1
            if self.head_word == WORDS_PER_FLIT:
                self.head_word = 0
                self.fifo.popleft()
                self.credit += 1
        return out


class LaneDeskew:
    """Gearbox slip and four-entry ring of one receive lane."""

    def __init__(self):
        self.previous_second = IDLE_WORD >> 32
        self.slip = False
        self.ring = deque([IDLE_WORD] * DESKEW_DEPTH, maxlen=DESKEW_DEPTH)
        self.offset = 0

    def pair(self, first, second, slip):
        if slip:
            return (first << 32) | self.previous_second
        return (second << 32) | first

    def write(self, first, second, searching):
        word = self.pair(first, second, self.slip)
        if searching:
            other = self.pair(first, second, not self.slip)
            if not is_training(word) and is_training(other):
                self.slip = not self.slip
                word = other
        self.previous_second = second
        self.ring.appendleft(word)
        return word

    def entry(self, back):
        return self.ring[back]


def is_training(word):
    return classify_word(word) == MARKER and marker_fields(word)[2] == 0


class Receiver:
    def __init__(self, end):
        self.end = end
        self.lanes = [LaneDeskew() for _ in range(LAMBDAS)]
        self.mode = "reset"
        self.mask = 0
        self.expected = 1
        self.far_aligned = False
        self.keys = [key_seed(lane) for lane in range(LAMBDAS)]
        self.words = []
        self.flits = []
        self.error = False
        self.dropped_words = 0
        self.search = None
        self.joining = 0
        self.join_wait = 0
        self.rebase = False

    def reset(self):
        self.__init__(self.end)

    def reseed(self):
        self.keys = [key_seed(lane) for lane in range(LAMBDAS)]

    def drop_partial(self):
        self.dropped_words += len(self.words)
        self.words = []

    def lose_alignment(self, error):
        self.mode = "search"
        self.mask = 0
        self.search = None
        self.joining = 0
        self.rebase = False
        self.drop_partial()
        if error:
            self.error = True
        self.end.tx.enter_training()

    def cycle(self, halves):
        """halves[lane] is the (first, second) pair of 32-bit PHY words of this core cycle."""
        if self.mode == "reset":
            return
        searching = self.mode == "search"
        arrived = [self.lanes[lane].write(*halves[lane], searching or not self.mask >> lane & 1)
                   for lane in range(LAMBDAS)]
        if searching:
            self.search_step(arrived)
        else:
            self.aligned_step()

    # link training

    def search_step(self, arrived):
        if self.search is not None:
            self.search["wait"] += 1
        for lane, word in enumerate(arrived):
            if not is_training(word):
                continue
            if self.search is None:
                self.search = {"word": word, "wait": 0, "arrival": {lane: 0}}
            elif word == self.search["word"] and lane not in self.search["arrival"]:
                self.search["arrival"][lane] = self.search["wait"]
        if self.search is None or self.search["wait"] < SEARCH_WAIT:
            return
        word = self.search["word"]
        arrival = self.search["arrival"]
        self.search = None
        request, flags, _, mask = marker_fields(word)
        if mask == 0 or any(lane not in arrival for lane in lanes_of(mask)):
            return

        # markers line up with the latest lane at offset zero
        latest = max(arrival[lane] for lane in lanes_of(mask))
        for lane in lanes_of(mask):
            self.lanes[lane].offset = latest - arrival[lane]
        self.mode = "aligned"
        self.mask = mask
        self.take_training(request, flags)

    def take_training(self, request, flags):
        aligned = bool(flags >> MARKER_FLAG_ALIGNED & 1)
        self.far_aligned = aligned
        self.drop_partial()
        self.expected = 1
        self.reseed()
        self.end.tx.took_marker(request, training=True)
        if not aligned:
            self.end.tx.enter_training()

    # aligned receiver

    def read(self, lane):
        return self.lanes[lane].entry(self.lanes[lane].offset)

    def aligned_step(self):
        if self.joining:
            self.join_step()
            return

        # drain re-base: one jump right after the marker, over the idle tail
        if self.rebase:
            self.rebase = False
            step = min(self.lanes[lane].offset for lane in lanes_of(self.mask))
            for lane in lanes_of(self.mask):
                self.lanes[lane].offset -= step

        # a training marker outside the mask, in the oldest entry, means the far end moved its lanes
        outside = any(is_training(self.lanes[lane].entry(DESKEW_DEPTH - 1))
                      for lane in range(LAMBDAS) if not self.mask >> lane & 1)
        words = {lane: self.read(lane) for lane in lanes_of(self.mask)}
        markers = [word for word in words.values() if classify_word(word) == MARKER]
        if markers:
            if outside:
                self.lose_alignment(error=False)
            else:
                self.marker_cycle(words, markers)
            return

        for lane, word in words.items():
            kind = classify_word(word)
            if kind == SKIP:
                self.keys[lane] = key_next(self.keys[lane])
            elif kind == DATA:
                self.words.append(word ^ self.keys[lane])
                self.keys[lane] = key_next(self.keys[lane])
                if len(self.words) == WORDS_PER_FLIT:
                    self.flits.append(words_flit(self.words))
                    self.words = []
        if outside:
            self.lose_alignment(error=False)

    def marker_cycle(self, words, markers):
        best = max(set(markers), key=markers.count)
        votes = markers.count(best)
        request, flags, sequence, mask = marker_fields(best)
        if sequence == 0:
            if votes == len(words) and mask == self.mask:
                self.take_training(request, flags)
            else:
                # Every lane of the old mask has written this marker by now, so
                # the search aligns on the next training marker, one interval on.
                self.lose_alignment(error=False)
            return
        if 2 * votes <= len(words) or sequence != self.expected or mask == 0:
            self.lose_alignment(error=True)
            return
        self.take_change(best, mask, request)

    def take_change(self, marker, mask, request):
        joining = mask & ~self.mask
        removing = self.mask & ~mask
        self.end.tx.took_marker(request, training=False)
        self.mask = mask
        self.expected = next_sequence(self.expected)
        self.reseed()
        self.joining = 0
        for lane in lanes_of(joining):
            found = [back for back in range(DESKEW_DEPTH) if self.lanes[lane].entry(back) == marker]
            if found:
                self.lanes[lane].offset = found[0]
            else:
                self.joining |= 1 << lane
        self.join_wait = 0
        self.join_marker = marker
        self.rebase = removing != 0 and joining == 0

    def join_step(self):
        # reading stops until every joining marker is written; no lane may run past the ring
        for lane in lanes_of(self.mask):
            if self.joining >> lane & 1:
                if self.lanes[lane].entry(0) == self.join_marker:
                    self.joining &= ~(1 << lane)
                    self.lanes[lane].offset = 0
            else:
                self.lanes[lane].offset += 1
        self.join_wait += 1
        if any(self.lanes[lane].offset >= DESKEW_DEPTH for lane in lanes_of(self.mask)):
            self.lose_alignment(error=True)
        elif self.joining and self.join_wait == SEARCH_WAIT:
            self.lose_alignment(error=True)

    @property
    def aligned(self):
        return self.mode == "aligned"


class RxBuffer:
    """256-flit buffer: the read is in the middle of the core cycle, the write at its end."""

    def __init__(self):
        self.flits = deque()
        self.credits = D2D_RX_CREDITS
        self.dropped = 0
        self.overflow = False

    def cycle(self, arriving, credit_returned):
        out = None
        if self.flits and self.credits > 0:
            out = self.flits.popleft()
            self.credits -= 1
        self.credits += credit_returned
        for flit in arriving:
            if len(self.flits) < RX_BUFFER_DEPTH:
                self.flits.append(flit)
            else:
                self.dropped += 1
                self.overflow = True
        return out


class ChannelEnd:
    """One partition and its share of the top: D2D port, RX buffer and lane request."""

    def __init__(self, block, channel):
        self.block = block
        self.channel = channel
        self.tx = Transmitter(self)
        self.rx = Receiver(self)
        self.buffer = RxBuffer()
        self.lane_enable = ALL_LANES
        self.ready = False
        self.in_reset = True

    def request(self):
        """lane_request: LANE_ENABLE less the lane under retune and any lane the photonics still holds."""
        request = self.lane_enable & ~self.block.sequencer.held(self.channel)
        return request & ~self.block.photonics_held(self.channel)

    def reset(self):
        self.tx.reset()
        self.rx.reset()
        self.buffer = RxBuffer()
        self.ready = False
        self.in_reset = True

    def leave_reset(self):
        self.in_reset = False
        self.ready = True
        self.buffer = RxBuffer()
        self.tx.leave_reset()
        self.rx.mode = "search"

    def link_up(self):
        return self.tx.mode == "run" and self.rx.aligned

    def send(self, flit):
        """D2D TX flit; the adapter may send only while it holds a credit."""
        if not self.ready:
            raise RuntimeError("flit sent while d2d_ready is low")
        if len(self.tx.fifo) >= TX_FIFO_DEPTH:
            raise RuntimeError("TX FIFO overflow: the adapter sent without a credit")
        self.tx.fifo.append(flit)

    def cycle_tx(self):
        return self.tx.cycle(self.request(), self.rx.aligned, self.rx.far_aligned)

    def cycle_rx(self, halves, credit_returned=0):
        self.rx.cycle(halves)
        arriving, self.rx.flits = self.rx.flits, []
        return self.buffer.cycle(arriving, credit_returned)


class Photonics:
    """Photonics controller behind one block: finishes a retune and completes every handshake."""

    def __init__(self, retune_cycles=40, release_cycles=4):
        self.retune_cycles = retune_cycles
        self.release_cycles = release_cycles
        self.state = {}

    def cycle(self, requests):
        acks = {}
        for key, req in requests.items():
            state = self.state.get(key)
            if req and state is None:
                state = self.state[key] = {"busy": self.retune_cycles, "ack": False, "release": 0}
            if state is None:
                continue
            if state["busy"] > 0:
                state["busy"] -= 1
                if state["busy"] == 0:
                    state["ack"] = True
                    state["release"] = self.release_cycles
            elif not req:
                state["release"] -= 1
                if state["release"] <= 0:
                    del self.state[key]
                    continue
            acks[key] = state["ack"]
        return acks

    def cutting(self, channel, lane):
        state = self.state.get((channel, lane))
        return state is not None and state["busy"] > 0


class Sequencer:
    STEPS = ("idle", "drain", "request", "release", "readmit")

    def __init__(self, block):
        self.block = block
        self.reset()

    def reset(self):
        self.step = "idle"
        self.channel = 0
        self.lanes = []
        self.lane = None
        self.wait = 0
        self.settle = 0
        self.pctl_req = {}
        self.timeout = False
        self.refused = False
        self.ignored = False

    def held(self, channel):
        if self.lane is None or channel != self.channel or self.step in ("idle", "readmit"):
            return 0
        return 1 << self.lane

    def command(self, channel, lanes):
        if self.step != "idle":
            self.ignored = True
            return
        end = self.block.ends[channel]
        if not end.link_up():
            self.refused = True
            return
        self.channel = channel
        self.lanes = sorted(lanes_of(lanes))
        self.next_lane()

    def next_lane(self):
        end = self.block.ends[self.channel]
        if not self.lanes:
            self.step, self.lane = "idle", None
            return
        lane = self.lanes.pop(0)
        bit = 1 << lane

        # a drain that empties a mask, or of a lane not up both ways, is refused and the sweep stops
        if not (end.tx.mask & ~bit) or not (end.rx.mask & ~bit) or not (end.tx.mask & end.rx.mask & bit):
            self.refused = True
            self.step, self.lane, self.lanes = "idle", None, []
            return
        self.lane, self.step, self.wait, self.settle = lane, "drain", 0, 0

    def stop(self):
        self.pctl_req = {}
        self.step, self.lane, self.lanes = "idle", None, []

    def cycle(self, acks):
        """One cfg_clk cycle."""
        if self.step == "idle":
            return
        end = self.block.ends[self.channel]
        bit = 1 << self.lane
        key = (self.channel, self.lane)
        self.wait += 1
        if self.wait > SEQ_TIMEOUT:
            self.timeout = True
            self.stop()
            return
        if self.step == "drain":
            if not end.tx.mask & bit:
                self.settle += 2
            if end.link_up() and not (end.tx.mask | end.rx.mask) & bit and self.settle >= DRAIN_SETTLE:
                self.step, self.wait = "request", 0
                self.pctl_req = {key: True}
        elif self.step == "request":
            if acks.get(key):
                self.step, self.wait = "release", 0
                self.pctl_req = {}
        elif self.step == "release":
            if not acks.get(key) and not self.block.photonics_held(self.channel) & bit:
                self.step, self.wait = "readmit", 0
        elif self.step == "readmit":
            if end.tx.mask & end.rx.mask & bit:
                self.next_lane()


class Block:
    """coronado_lra: four channel ends, the sequencer and the photonics handshake."""

    def __init__(self, photonics=None):
        self.ends = [ChannelEnd(self, channel) for channel in range(CHANNELS)]
        self.sequencer = Sequencer(self)
        self.photonics = photonics or Photonics()
        self.acks = {}
        self.open = {}
        self.cycle_count = 0

    def photonics_held(self, channel):
        """Lanes whose handshake is open: from pctl_req rising until pctl_ack falls after rising."""
        held = 0
        for (c, lane), state in self.open.items():
            if c == channel:
                held |= 1 << lane
        return held

    def reset(self):
        for end in self.ends:
            end.reset()
        self.sequencer.reset()

    def leave_reset(self):
        for end in self.ends:
            end.leave_reset()

    def cfg_reset(self):
        """cfg_rst_n: pctl_req falls at once, LANE_ENABLE returns to all lanes, the sequencer idles."""
        self.sequencer.reset()
        for end in self.ends:
            end.lane_enable = ALL_LANES

    def cycle_tx(self):
        return [end.cycle_tx() for end in self.ends]

    def cycle_control(self):
        """Sequencer and photonics handshake; the sequencer steps on every second core cycle."""
        requests = dict(self.sequencer.pctl_req)
        for key in list(self.open):
            requests.setdefault(key, False)
        self.acks = self.photonics.cycle(requests)
        for key, req in requests.items():
            if req:
                self.open[key] = "requested"
        for key in list(self.open):
            if self.acks.get(key):
                self.open[key] = "acknowledged"
            elif self.open[key] == "acknowledged" or key not in self.photonics.state:
                del self.open[key]
        if self.cycle_count % 2 == 0:
            self.sequencer.cycle(self.acks)
        self.cycle_count += 1


class LaneLink:
    """One direction of one fiber: each lane delays its 32-bit PHY words by its skew in lane cycles."""

    def __init__(self, skews, noise_seed=1):
        self.lines = []
        for skew in skews:
            halves = deque()
            for position in range(skew):
                halves.append(IDLE_WORD >> 32 if (skew - position) % 2 else IDLE_WORD & PHY_MASK)
            self.lines.append(halves)
        self.skews = list(skews)
        self.noise = random.Random(noise_seed)

    def cycle(self, words, cut=0):
        """Lane words of one core cycle in; the (first, second) halves that arrive in the same cycle out."""
        halves = []
        for lane, word in enumerate(words):
            line = self.lines[lane]
            line.append(word & PHY_MASK)
            line.append(word >> 32)
            pair = (line.popleft(), line.popleft())
            if cut >> lane & 1:
                pair = (self.noise.getrandbits(32), self.noise.getrandbits(32))
            halves.append(pair)
        return halves


class Link:
    """Two blocks joined channel by channel, with a skew per lane and direction."""

    def __init__(self, a, b, skews_ab=None, skews_ba=None):
        self.a, self.b = a, b
        zero = [0] * LAMBDAS
        self.ab = [LaneLink(skews_ab[c] if skews_ab else zero, 2 * c + 1) for c in range(CHANNELS)]
        self.ba = [LaneLink(skews_ba[c] if skews_ba else zero, 2 * c + 2) for c in range(CHANNELS)]

    def cut(self, channel):
        mask = 0
        for block in (self.a, self.b):
            for lane in range(LAMBDAS):
                if block.photonics.cutting(channel, lane):
                    mask |= 1 << lane
        return mask

    def cycle(self, credits_a=None, credits_b=None):
        """One core cycle of both blocks; returns the flits that leave each block's RX buffer."""
        words_a = self.a.cycle_tx()
        words_b = self.b.cycle_tx()
        out_a, out_b = [], []
        for channel in range(CHANNELS):
            cut = self.cut(channel)
            to_b = self.ab[channel].cycle(words_a[channel], cut)
            to_a = self.ba[channel].cycle(words_b[channel], cut)
            out_b.append(self.b.ends[channel].cycle_rx(to_b, (credits_b or [0] * CHANNELS)[channel]))
            out_a.append(self.a.ends[channel].cycle_rx(to_a, (credits_a or [0] * CHANNELS)[channel]))
        self.a.cycle_control()
        self.b.cycle_control()
        return out_a, out_b
