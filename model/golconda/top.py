"""Whole-block model: windows, passes and the unit models in the order the sequencer runs them."""

import sys

from golconda import bank, demod, fit, framer, peak_picker, regen
from golconda.slot_buffer import Ring, SLOT_SAMPLES, RING_SAMPLES

COUNTER_NAMES = ("WINDOWS_DONE", "WINDOWS_ABANDONED", "MESSAGES_SENT", "CRC_FAILURES", "REPEATS", "CANDIDATES")
SETTING_DEFAULTS = {"ENABLE": 1, "MAX_PASSES": 5, "THRESHOLD": 0x50, "METRIC_SHIFT": 10}
WORD_MASK = 0xFFFFFFFF


def max_passes(setting):
    return setting if 1 <= setting <= 5 else 5


class Block:
    """The block from its sample port to its message stream and counters."""

    def __init__(self, settings=None):
        self.settings = dict(SETTING_DEFAULTS)
        self.settings.update(settings or {})
        self.ring = Ring()
        self.sent_list = framer.SentList()
        self.messages = []
        self.counters = {name: 0 for name in COUNTER_NAMES}

    def take(self, i0, q0, i1, q1):
        """Take one sample of both channels and run the window that it makes ready."""
        entered = self.ring.take(i0, q0, i1, q1)
        if entered is None or self.ring.entered < 3:
            return
        self.sent_list.window_start()
        if self.settings["ENABLE"] & 1:
            self.run_window((entered + 1) % 4)

    def run_window(self, slot):
        threshold = self.settings["THRESHOLD"] & 0xFF
        metric_shift = self.settings["METRIC_SHIFT"] & 0x1F
        passes = max_passes(self.settings["MAX_PASSES"] & 7)
        for channel in range(2):
            for pass_number in range(1, passes + 1):
                sent = self.run_pass(slot, channel, pass_number, threshold, metric_shift)
                if not sent:
                    break
        self.counters["WINDOWS_DONE"] += 1

    def run_pass(self, slot, channel, pass_number, threshold, metric_shift):
        ring = self.ring.samples

        # Scan and pick
        entries, window_sum = bank.scan(ring, channel, slot, metric_shift)
        table = peak_picker.pick(entries, window_sum, threshold)
        self.counters["CANDIDATES"] += peak_picker.candidate_count(table)
        candidates = peak_picker.PeakTable(table)

        def rescore(offset, count, bin_number):
            return bank.rescore(ring, channel, slot, offset, count, bin_number)

        # Decode strongest first, cancelling every burst that passes its CRC
        sent = False
        while True:
            candidate = peak_picker.take_strongest(candidates)
            if candidate is None:
                return sent
            params = fit.fit(candidate, rescore)
            levels = demod.demodulate(ring, channel, slot, params)
            ring_start = (SLOT_SAMPLES * slot + params["offset"]) % RING_SAMPLES
            result = framer.frame(levels, channel, pass_number, ring_start, params["metric"], params["freq"], self.sent_list)
            if not result["ok"]:
                self.counters["CRC_FAILURES"] += 1
                continue
            if result["new"]:
                self.counters["MESSAGES_SENT"] += 1
                self.messages.append([word & WORD_MASK for word in result["words"]])
                sent = True
            else:
                self.counters["REPEATS"] += 1
            regen.cancel(ring, channel, slot, params, result["levels"], result["length"])


def read_case(path):
    """Settings and samples of a case file."""
    settings = {}
    samples = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if not line:
                continue
            if line.startswith("#"):
                fields = line[1:].split(None, 1)
                if len(fields) == 2 and fields[0] in SETTING_DEFAULTS:
                    settings[fields[0]] = int(fields[1].split()[0], 0)
                continue
            samples.append(tuple(int(value) for value in line.split()))
    return settings, samples


def run(settings, samples):
    """Messages (lists of 32-bit words) and counters for a sample stream."""
    block = Block(settings)
    for sample in samples:
        block.take(*sample)
    return block.messages, block.counters


def main(arguments):
    if len(arguments) != 1:
        print("usage: python3 -m golconda.top CASE_FILE", file=sys.stderr)
        return 2
    settings, samples = read_case(arguments[0])
    messages, counters = run(settings, samples)
    for words in messages:
        print("MSG " + " ".join("%08x" % word for word in words))
    for name in COUNTER_NAMES:
        print("COUNT %s %d" % (name, counters[name]))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
