# 802.11a long training sequence (IEEE 802.11a-1999, 17.3.3) in used-index order:
# subcarriers -26 .. -1, then 1 .. 26
LTF = (
    1, 1, -1, -1, 1, 1, -1, 1, -1, 1, 1, 1, 1, 1, 1, -1, -1, 1, 1, -1, 1, -1, 1, 1, 1, 1,
    1, -1, -1, 1, 1, -1, 1, -1, 1, -1, -1, -1, -1, -1, 1, 1, -1, -1, 1, -1, 1, -1, 1, 1, 1, 1,
)

# transmitter s sends P[s][t] * LTF in training symbol t
P = (
    (1, -1, -1, -1),
    (1, 1, 1, -1),
    (1, -1, 1, 1),
    (1, 1, -1, 1),
)

USED = 52
STREAMS = 4


def combine(values, s, u):
    """One H component from the four training values of one receive row and subcarrier.

    No row of P has four equal signs, so the signed sum stays within
    [-131071, 131071] and the result fits 16 bits without saturation.
    """
    total = sum(P[s][t] * values[t] for t in range(4))
    return (LTF[u] * total) >> 2


def estimate(train):
    """H[r][s][u] from train[t][r][u], each a (re, im) FFT output."""
    h = []
    for r in range(STREAMS):
        row = []
        for s in range(STREAMS):
            column = []
            for u in range(USED):
                re = combine([train[t][r][u][0] for t in range(4)], s, u)
                im = combine([train[t][r][u][1] for t in range(4)], s, u)
                column.append((re, im))
            row.append(column)
        h.append(row)
    return h
