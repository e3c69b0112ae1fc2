"""Slot buffer test vectors from the cycle model"""

import random
import sys

from golconda.slot_buffer import SlotBuffer, RING_SAMPLES

CLIENTS = ("rgn", "dem", "cor")


def random_word(rng, focus):
    # Keep half of the requests on a few words so that clients meet the writer and each other
    if rng.random() < 0.5:
        return (focus + rng.randrange(4)) % 1024
    return rng.randrange(1024)


def main(path, seed):
    rng = random.Random(seed)
    model = SlotBuffer()
    pending = {c: (0, 0, 0, 0, 0) for c in CLIENTS}
    lines = []
    cycles = 0
    samples = 0

    # Phase lengths: reset, fill the ring, mixed traffic, reset in mid-traffic, traffic again
    plan = [("reset", 4), ("fill", RING_SAMPLES + 8), ("traffic", 6000), ("reset", 3), ("fill", 200), ("traffic", 3000)]
    for phase, length in plan:
        for _ in range(length):
            rst_n = 0 if phase == "reset" else 1
            if phase == "fill":
                smp_valid = 1
            elif phase == "traffic":
                smp_valid = int(rng.random() < 0.7)
            else:
                smp_valid = int(rng.random() < 0.5)
            sample = tuple(rng.randrange(-128, 128) for _ in range(4))
            focus = (model.write_index >> 2) & 1023

            # Hold each request until it is accepted, as a client must
            if phase == "traffic":
                for client in CLIENTS:
                    if not pending[client][0] and rng.random() < 0.6:
                        write = int(client == "rgn" and rng.random() < 0.5)
                        wdata = rng.getrandbits(64) if write else 0
                        pending[client] = (1, rng.randrange(2), random_word(rng, focus), write, wdata)
            elif phase == "reset":
                for client in CLIENTS:
                    if rng.random() < 0.3:
                        pending[client] = (0, 0, 0, 0, 0)
            requests = dict(pending)
            out = model.cycle(rst_n, smp_valid, sample, requests)
            for client in CLIENTS:
                if pending[client][0] and out[client + "_ready"]:
                    pending[client] = (0, 0, 0, 0, 0)
                elif not rst_n:
                    pending[client] = (0, 0, 0, 0, 0)

            fields = [rst_n, smp_valid]
            fields.append("%08x" % sum((v & 0xFF) << (8 * n) for n, v in enumerate(
                (sample[0], sample[1], sample[2], sample[3]))))
            for client in CLIENTS:
                req, channel, word, write, wdata = requests[client]
                fields += [req, channel, "%03x" % word, write, "%016x" % wdata]
            fields += ["%03x" % out["write_index"], out["write_strobe"]]
            for client in CLIENTS:
                data = out[client + "_rdata"]
                fields += [out[client + "_ready"], out[client + "_rvalid"], 0 if data is None else 1, "%016x" % (data or 0)]
            lines.append(" ".join(str(f) for f in fields))
            cycles += 1
            samples += smp_valid and rst_n

    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("slot buffer vectors: %d cycles, %d samples, seed %d" % (cycles, samples, seed))


if __name__ == "__main__":
    main(sys.argv[1], int(sys.argv[2]) if len(sys.argv) > 2 else 1)
