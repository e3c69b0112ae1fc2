"""Slot buffer: sample ring, packing and macro arbitration."""

RING_SAMPLES = 4096
SLOT_SAMPLES = 1024
MACRO_WORDS = 512
CLIENTS = ("rgn", "dem", "cor")


# Ring words

def to_byte(value):
    return value & 0xFF


def pack_word(samples):
    """Four (i, q) samples into one 64-bit ring word, sample 0 in bits [15:0]."""
    word = 0
    for lane, (i, q) in enumerate(samples):
        word |= (to_byte(i) | (to_byte(q) << 8)) << (16 * lane)
    return word


def macro_of(channel, word):
    """Macro number 0 to 3 (ch0 even, ch0 odd, ch1 even, ch1 odd) and address of a ring word."""
    return 2 * channel + (word & 1), (word >> 1) & (MACRO_WORDS - 1)


class Ring:
    """The two channels' rings as the block stores them, in samples."""

    def __init__(self):
        self.samples = [[(0, 0)] * RING_SAMPLES for _ in range(2)]
        self.write_index = 0
        self.entered = 0

    def take(self, i0, q0, i1, q1):
        """Store one sample of both channels; return the slot entered, or None."""
        self.samples[0][self.write_index] = (i0, q0)
        self.samples[1][self.write_index] = (i1, q1)
        self.write_index = (self.write_index + 1) % RING_SAMPLES
        if self.write_index % SLOT_SAMPLES:
            return None
        self.entered += 1
        return self.write_index // SLOT_SAMPLES


# Cycle model of golconda_slot_buffer

class SlotBuffer:
    """Cycle model of the RTL. Call cycle() once per clk edge with the inputs seen before it."""

    def __init__(self):
        self.memory = [[None] * MACRO_WORDS for _ in range(4)]
        self.reset()

    def reset(self):
        self.sample_valid = 0
        self.sample = (0, 0, 0, 0)
        self.write_index = 0
        self.pack = [[(0, 0)] * 3 for _ in range(2)]
        self.sram_out = [None] * 4
        self.capture = [None] * 4
        self.stage1 = {c: (0, 0) for c in CLIENTS}
        self.stage2 = {c: (0, 0) for c in CLIENTS}
        self.stage_data = {c: None for c in CLIENTS}
        self.stage3 = {c: 0 for c in CLIENTS}
        self.rvalid = {c: 0 for c in CLIENTS}
        self.rdata = {c: None for c in CLIENTS}

    def writer_macros(self):
        if not (self.sample_valid and (self.write_index & 3) == 3):
            return set()
        parity = (self.write_index >> 2) & 1
        return {parity, 2 + parity}

    def readies(self, requests):
        """X_ready of every client for requests {client: (req, channel, word, write, wdata)}."""
        taken = set(self.writer_macros())
        ready = {}
        for client in CLIENTS:
            req, channel, word = requests[client][:3]
            macro, _ = macro_of(channel, word)
            ready[client] = int(macro not in taken)
            if req:
                taken.add(macro)
        return ready

    def outputs(self, requests):
        out = {"write_index": self.write_index, "write_strobe": self.sample_valid}
        ready = self.readies(requests)
        for client in CLIENTS:
            out[client + "_ready"] = ready[client]
            out[client + "_rvalid"] = self.rvalid[client]
            out[client + "_rdata"] = self.rdata[client]
        return out

    def cycle(self, rst_n, smp_valid, sample, requests):
        """Return the outputs seen before this edge, then advance over the edge."""
        out = self.outputs(requests)
        ready = self.readies(requests)

        # Macro accesses on this edge, none in reset
        access = {}
        writer = self.writer_macros()
        if writer:
            lane_samples = [self.sample[0:2], self.sample[2:4]]
            for channel in range(2):
                word = self.write_index >> 2
                macro, address = macro_of(channel, word)
                samples = list(self.pack[channel]) + [tuple(lane_samples[channel])]
                access[macro] = ("write", address, pack_word(samples))
        accepted = {}
        for client in CLIENTS:
            req, channel, word, write, wdata = requests[client]
            if req and ready[client]:
                macro, address = macro_of(channel, word)
                if macro not in access:
                    access[macro] = ("write" if write else "read", address, wdata)
                accepted[client] = (macro, 0 if write else 1)
        if not rst_n:
            access = {}

        # Read data pipeline, from the state before the edge
        next_capture = list(self.sram_out)
        for client in CLIENTS:
            self.rvalid[client] = self.stage3[client] if rst_n else 0
            if self.stage3[client]:
                self.rdata[client] = self.stage_data[client]
            self.stage3[client] = self.stage2[client][0] if rst_n else 0
            if self.stage2[client][0]:
                self.stage_data[client] = self.capture[self.stage2[client][1]]
            self.stage2[client] = (self.stage1[client][0] if rst_n else 0, self.stage1[client][1])
            if client in accepted:
                macro, valid = accepted[client]
                self.stage1[client] = (valid if rst_n else 0, macro)
            else:
                self.stage1[client] = (0, self.stage1[client][1])
        self.capture = next_capture

        # Macros
        for macro in range(4):
            if macro not in access:
                continue
            kind, address, data = access[macro]
            if kind == "write":
                self.memory[macro][address] = data
            else:
                self.sram_out[macro] = self.memory[macro][address]

        # Writer
        if self.sample_valid:
            lane = self.write_index & 3
            if lane < 3:
                self.pack[0][lane] = tuple(self.sample[0:2])
                self.pack[1][lane] = tuple(self.sample[2:4])
            self.write_index = (self.write_index + 1) % RING_SAMPLES
        if not rst_n:
            self.write_index = 0
        self.sample_valid = smp_valid if rst_n else 0
        self.sample = tuple(sample)
        return out
