"""Peak picker: threshold, local maxima and the candidate table."""

TABLE_ENTRIES = 64
THRESHOLD_SHIFT = 15


def passes(metric, window_sum, threshold):
    """Threshold test: metric * 2^15 >= threshold * window_sum, threshold in Q4.4."""
    return metric >= 1 and (metric << THRESHOLD_SHIFT) >= threshold * window_sum


def peaks(entries):
    """Local maxima (offset, metric) in offset order; a run of equal metrics is one peak at its centre."""
    metrics = [m for _, m in entries]
    found = []
    start = 0
    left_lower = True
    for k in range(1, len(metrics) + 1):
        if k < len(metrics) and metrics[k] == metrics[start]:
            continue
        right_lower = k == len(metrics) or metrics[k] < metrics[start]
        if left_lower and right_lower:
            found.append(((start + k - 1) >> 1, metrics[start]))
        if k < len(metrics):
            left_lower = metrics[k - 1] < metrics[k]
            start = k
    return found


def weakest(table):
    """Index of the weakest entry: lowest metric, ties to the highest offset."""
    index = None
    for n, entry in enumerate(table):
        if entry is None:
            continue
        if index is None:
            index = n
            continue
        offset, _, metric = entry
        best_offset, _, best_metric = table[index]
        if metric < best_metric or (metric == best_metric and offset > best_offset):
            index = n
    return index


def pick(entries, window_sum, threshold):
    """Candidate table (64 entries, None or (offset, bin, metric)) after a pick over the metric entries."""
    table = [None] * TABLE_ENTRIES
    count = 0
    for offset, metric in peaks(entries):
        if not passes(metric, window_sum, threshold):
            continue
        candidate = (offset, entries[offset][0], metric)
        if count < TABLE_ENTRIES:
            table[count] = candidate
            count += 1
            continue
        index = weakest(table)
        if metric > table[index][2]:
            table[index] = candidate
    return table


def candidate_count(table):
    return sum(1 for entry in table if entry is not None)


def candidate_word(entry, taken=False):
    """64-bit candidate word of a table entry (0 for an empty entry)."""
    if entry is None:
        return 0
    offset, bin_number, metric = entry
    return offset | (bin_number << 11) | (metric << 16) | (int(taken) << 27) | (1 << 28)


class PeakTable:
    """Candidate table with taken flags, as cand_req sees it."""

    def __init__(self, table):
        self.entries = list(table)
        self.taken = [False] * len(self.entries)

    def take_strongest(self):
        """Strongest entry not yet taken (ties to the lowest offset), marked taken; None when none is left."""
        index = None
        for n, entry in enumerate(self.entries):
            if entry is None or self.taken[n]:
                continue
            if index is None:
                index = n
                continue
            offset, _, metric = entry
            best_offset, _, best_metric = self.entries[index]
            if metric > best_metric or (metric == best_metric and offset < best_offset):
                index = n
        if index is None:
            return None
        self.taken[index] = True
        return self.entries[index]

    def words(self):
        return [candidate_word(entry, taken) for entry, taken in zip(self.entries, self.taken)]


def take_strongest(table):
    """take_strongest on a PeakTable."""
    return table.take_strongest()
