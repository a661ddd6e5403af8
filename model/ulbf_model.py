"""Bit-exact reference model of the combiner arithmetic, complex values as (I, Q) ints."""

import math
import os

# One BLAS thread is plenty for 32 by 8 matrices
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
os.environ.setdefault("OMP_NUM_THREADS", "1")

import numpy  # noqa: E402

TILES = 8
TILE_ANTENNAS = 4
ANTENNAS = TILES * TILE_ANTENNAS
LAYERS = 8
SUBBAND_SUBCARRIERS = 216
SUBBAND_PRBS = 18
WEIGHT_ROWS = 16
ROW_WEIGHTS = 16

SAMPLE_BITS = 16
WEIGHT_BITS = 12
CHAIN_BITS = 24
TILE_SHIFT = 7


# Integer arithmetic

def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def saturate_complex(value, bits):
    return (saturate(value[0], bits), saturate(value[1], bits))


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


def pack_complex(value, bits):
    return to_unsigned(value[0], bits) | (to_unsigned(value[1], bits) << bits)


def unpack_complex(word, bits):
    return (to_signed(word, bits), to_signed(word >> bits, bits))


def complex_product(weight, sample):
    real = weight[0] * sample[0] - weight[1] * sample[1]
    imag = weight[0] * sample[1] + weight[1] * sample[0]
    return (real, imag)


# Tile job order

def job_cycles(lanes):
    return -(-ANTENNAS // lanes)


def job_parts(lanes):
    """Per job cycle, the (layer, products) groups in chain slot order.

    Product k is layer k // 4 and tile antenna k % 4, and lane j of cycle c takes
    product lanes * c + j.
    """
    cycles = []
    for cycle in range(job_cycles(lanes)):
        products = range(lanes * cycle, min(lanes * cycle + lanes, ANTENNAS))
        groups = {}
        for k in products:
            groups.setdefault(k // TILE_ANTENNAS, []).append(k % TILE_ANTENNAS)
        cycles.append(sorted(groups.items()))
    return cycles


_PARTS_CACHE = {}


def parts_for(lanes):
    if lanes not in _PARTS_CACHE:
        if lanes not in (4, 5, 6):
            raise ValueError("LANES must be 4, 5 or 6")
        _PARTS_CACHE[lanes] = job_parts(lanes)
    return _PARTS_CACHE[lanes]


def tile_part_sums(weights, samples, lanes):
    """Part sums of one tile in one job, as [(layer, (i, q))] per job cycle.

    weights[l][a] and samples[a] cover the tile's own four antennas.
    """
    result = []
    for groups in parts_for(lanes):
        cycle_parts = []
        for layer, antennas in groups:
            real = 0
            imag = 0
            for a in antennas:
                product = complex_product(weights[layer][a], samples[a])
                real += product[0]
                imag += product[1]
            cycle_parts.append((layer, (real >> TILE_SHIFT, imag >> TILE_SHIFT)))
        result.append(cycle_parts)
    return result


def chain_job(weights, samples, lanes, head_tile=0, clamps=None):
    """Layer values (24-bit) leaving the chain for one job.

    weights[l][n] and samples[n] cover all 32 antennas. Tiles below head_tile are off
    and their clamped partial sum is zero. The two parts of a split layer are added
    with saturation, as the output stage and the chain receiver do. A set passed as
    clamps collects (tile, "I" or "Q", +1 or -1) for every chain add that saturates.
    """
    chain = None
    for tile in range(head_tile, TILES):
        base = tile * TILE_ANTENNAS
        tile_weights = [row[base:base + TILE_ANTENNAS] for row in weights]
        parts = tile_part_sums(tile_weights, samples[base:base + TILE_ANTENNAS], lanes)
        if chain is None:
            chain = [[(layer, value) for layer, value in cycle] for cycle in parts]
            continue
        for cycle, cycle_parts in enumerate(parts):
            for slot, (layer, value) in enumerate(cycle_parts):
                total = chain[cycle][slot][1]
                added = (total[0] + value[0], total[1] + value[1])
                if clamps is not None:
                    for part, component in zip("IQ", added):
                        if component != saturate(component, CHAIN_BITS):
                            clamps.add((tile, part, 1 if component > 0 else -1))
                chain[cycle][slot] = (layer, saturate_complex(added, CHAIN_BITS))

    merged = [None] * LAYERS
    for cycle_parts in chain:
        for layer, value in cycle_parts:
            if merged[layer] is None:
                merged[layer] = value
            else:
                merged[layer] = saturate_complex(
                    (merged[layer][0] + value[0], merged[layer][1] + value[1]), CHAIN_BITS)
    return merged


def round_layer(value):
    return saturate_complex(((value[0] + 128) >> 8, (value[1] + 128) >> 8), SAMPLE_BITS)


def combine(weights, samples, lanes=4, muted=False):
    """Eight 16-bit layer outputs of one data subcarrier."""
    head_tile = 4 if muted else 0
    return [round_layer(value) for value in chain_job(weights, samples, lanes, head_tile)]


def subband_of(subcarrier):
    return subcarrier // SUBBAND_SUBCARRIERS


def combine_symbol(subband_weights, symbol, lanes=4, muted=False):
    """Layers of one symbol, symbol[n] being the 32 samples of subcarrier n."""
    return [combine(subband_weights[subband_of(n)], samples, lanes, muted)
            for n, samples in enumerate(symbol)]


# Carrier and estimates

class Carrier:
    def __init__(self, subbands=16, last_prbs=3):
        if not 1 <= subbands <= 16 or not 3 <= last_prbs <= 18:
            raise ValueError("carrier out of range")
        self.subbands = subbands
        self.last_prbs = last_prbs

    def register(self):
        return (self.subbands - 1) | (self.last_prbs << 8)

    def prbs(self, subband):
        return self.last_prbs if subband == self.subbands - 1 else SUBBAND_PRBS


def reciprocal(prbs):
    return (2 * 65536 + prbs) // (2 * prbs)


def scale_estimate(value, factor):
    return ((value[0] * factor + 32768) >> 16, (value[1] * factor + 32768) >> 16)


def estimate_beats(prb_estimates):
    """Estimate stream beats for a slot.

    prb_estimates[s] is the list of PRB estimates of subband s, each h[l][n] for
    layer l and antenna n. Returns (tdata, tuser, tlast) tuples.
    """
    beats = []
    for subband, prbs in enumerate(prb_estimates):
        for index, h in enumerate(prbs):
            user = subband | ((1 << 4) if index == 0 else 0)
            for layer in range(LAYERS):
                for group in range(ANTENNAS // 4):
                    data = 0
                    for a in range(4):
                        data |= pack_complex(h[layer][4 * group + a], SAMPLE_BITS) << (32 * a)
                    beats.append([data, user, 0])
    beats[-1][2] = 1
    return [tuple(beat) for beat in beats]


def accumulate_estimates(beats, carrier):
    """Estimate memory contents, memory[s][l][n], after a slot's beats."""
    memory = {}
    per_group = ANTENNAS // 4
    count = {}
    for data, user, _last in beats:
        subband = user & 0xF
        first = (user >> 4) & 1
        factor = reciprocal(carrier.prbs(subband))
        position = count.get(subband, 0)
        count[subband] = position + 1
        layer = (position // per_group) % LAYERS
        group = position % per_group
        words = memory.setdefault(subband, [[(0, 0)] * ANTENNAS for _ in range(LAYERS)])
        for a in range(4):
            scaled = scale_estimate(unpack_complex(data >> (32 * a), SAMPLE_BITS), factor)
            antenna = 4 * group + a
            if first:
                words[layer][antenna] = scaled
            else:
                old = words[layer][antenna]
                words[layer][antenna] = saturate_complex(
                    (old[0] + scaled[0], old[1] + scaled[1]), SAMPLE_BITS)
    return memory


# Gram jobs

def gram_weight(value):
    """conj(h) rounded to 12 bits, the Gram set weight."""
    conj = (value[0], -value[1])
    return saturate_complex(((conj[0] + 8) >> 4, (conj[1] + 8) >> 4), WEIGHT_BITS)


def antenna_mask(muted):
    return [not (muted and n < 16) for n in range(ANTENNAS)]


def gram_matrix(h, lanes=4, muted=False):
    """G[i][j] (24-bit) returned by the chain for estimates h[l][n]."""
    mask = antenna_mask(muted)
    weights = [[gram_weight(h[l][n]) if mask[n] else (0, 0) for n in range(ANTENNAS)]
               for l in range(LAYERS)]
    columns = [chain_job(weights, h[j], lanes) for j in range(LAYERS)]
    return [[columns[j][i] for j in range(LAYERS)] for i in range(LAYERS)]


# Weight memory rows

def weights_to_rows(weights):
    """16 rows of 384 bits holding w[l][n]."""
    rows = [0] * WEIGHT_ROWS
    for layer in range(LAYERS):
        for n in range(ANTENNAS):
            k = 32 * layer + n
            rows[k // ROW_WEIGHTS] |= pack_complex(weights[layer][n], WEIGHT_BITS) << (24 * (k % ROW_WEIGHTS))
    return rows


def rows_to_weights(rows):
    weights = [[None] * ANTENNAS for _ in range(LAYERS)]
    for layer in range(LAYERS):
        for n in range(ANTENNAS):
            k = 32 * layer + n
            weights[layer][n] = unpack_complex(rows[k // ROW_WEIGHTS] >> (24 * (k % ROW_WEIGHTS)), WEIGHT_BITS)
    return weights


def gram_to_rows(gram):
    """Rows 0 to 7 of a forming subband: column j in row j, entry i at bits 48i."""
    rows = []
    for j in range(LAYERS):
        row = 0
        for i in range(LAYERS):
            row |= pack_complex(gram[i][j], CHAIN_BITS) << (48 * i)
        rows.append(row)
    return rows


# Stream words

def antenna_beats(symbols, tile, last_slot_symbols=()):
    """Beats (tdata, tuser, tlast) of tile's stream for a list of symbols."""
    beats = []
    base = tile * TILE_ANTENNAS
    for index, symbol in enumerate(symbols):
        for n, samples in enumerate(symbol):
            user = (1 if n == 0 else 0) | (2 if index in last_slot_symbols else 0)
            first = pack_complex(samples[base], SAMPLE_BITS) | (pack_complex(samples[base + 1], SAMPLE_BITS) << 32)
            second = pack_complex(samples[base + 2], SAMPLE_BITS) | (pack_complex(samples[base + 3], SAMPLE_BITS) << 32)
            beats.append((first, user, 0))
            beats.append((second, 0, 1 if n == len(symbol) - 1 else 0))
    return beats


RESTART = 1 << 3


def layer_words(symbol_layers, restart=False):
    """Layer stream words (tdata, tuser, tlast) for a list of symbols' layers.

    With restart the first word carries the restart bit of tuser, as the first layer
    after rst_n or a flush does.
    """
    words = []
    for layers in symbol_layers:
        for n, subcarrier in enumerate(layers):
            for layer, value in enumerate(subcarrier):
                last = 1 if (n == len(layers) - 1 and layer == LAYERS - 1) else 0
                words.append((pack_complex(value, SAMPLE_BITS), layer, last))
    if restart and words:
        data, user, last = words[0]
        words[0] = (data, user | RESTART, last)
    return words


def flushed_words(cut_layers, sent, symbol_layers):
    """Layer stream across a flush after a loss of VDD_SW.

    cut_layers are the 32-antenna layers of the symbol that the flush cuts, of which the
    first sent words had left the block. The rest of that symbol is dropped, so it ends
    without tlast unless it was sent whole. The symbols of symbol_layers follow, combined
    on tiles 4 to 7 (muted), the first word with the restart bit.
    """
    cut = layer_words([cut_layers])
    if not 0 <= sent <= len(cut):
        raise ValueError("sent must lie between 0 and the words of the cut symbol")
    return cut[:sent] + layer_words(symbol_layers, restart=True)


def received_symbols(words):
    """Whole symbols that the consumer keeps from a layer stream.

    A word with the restart bit ends a symbol that has not seen tlast, and that symbol
    is dropped.
    """
    symbols = []
    current = []
    for word in words:
        if word[1] & RESTART:
            current = []
        current.append(word)
        if word[2]:
            symbols.append(current)
            current = []
    return symbols


# Weight formation

WORKSPACE_BITS = 32
IDENTITY = 1 << 29
PARAMETER_ONE = 1 << 16
WEIGHT_SHIFT_RESET = 12


def rnd(value, bits):
    return (value + (1 << (bits - 1))) >> bits


def rotation_parameters(a, b):
    """Givens parameters (ca, cb, d) for pivot a and entry b, 2^16 standing for one."""
    parts = (a[0], a[1], b[0], b[1])
    largest = 0
    for x in parts:
        largest |= abs(x)
    shift = max(0, largest.bit_length() - 16)
    u = [abs(x) >> shift for x in parts]
    r = math.isqrt(sum(value * value for value in u))
    if r == 0:
        return (PARAMETER_ONE, 0), (0, 0), 0
    c = [(value << 16) // r for value in u]
    c = [-value if x < 0 else value for value, x in zip(c, parts)]
    d = min(r << shift, (1 << 31) - 1)
    return (c[0], c[1]), (c[2], c[3]), d


def rotate_rows(work, k, j, ca, cb, first_column):
    conj_ca = (ca[0], -ca[1])
    conj_cb = (cb[0], -cb[1])
    minus_cb = (-cb[0], -cb[1])
    for c in range(first_column, 16):
        p = work[k][c]
        q = work[j][c] if j is not None else (0, 0)
        top_a = complex_product(conj_ca, p)
        top_b = complex_product(conj_cb, q)
        work[k][c] = saturate_complex((rnd(top_a[0] + top_b[0], 16), rnd(top_a[1] + top_b[1], 16)), WORKSPACE_BITS)
        if j is not None:
            low_a = complex_product(minus_cb, p)
            low_b = complex_product(ca, q)
            work[j][c] = saturate_complex((rnd(low_a[0] + low_b[0], 16), rnd(low_a[1] + low_b[1], 16)), WORKSPACE_BITS)


def load_workspace(gram):
    work = [[(0, 0)] * 16 for _ in range(LAYERS)]
    for i in range(LAYERS):
        for j in range(LAYERS):
            work[i][j] = saturate_complex((gram[i][j][0] << 4, gram[i][j][1] << 4), WORKSPACE_BITS)
        work[i][LAYERS + i] = (IDENTITY, 0)
    return work


def givens_qr(work):
    """Reduce [G | I] to [R | Q^H] in place, with a real non-negative diagonal."""
    for k in range(LAYERS - 1):
        d = None
        for j in range(k + 1, LAYERS):
            a = work[k][k] if d is None else (d, 0)
            ca, cb, d = rotation_parameters(a, work[j][k])
            rotate_rows(work, k, j, ca, cb, k + 1)
            work[k][k] = (d, 0)
            work[j][k] = (0, 0)

    last = LAYERS - 1
    ca, _cb, d = rotation_parameters(work[last][last], (0, 0))
    rotate_rows(work, last, None, ca, (0, 0), LAYERS)
    work[last][last] = (d, 0)
    return work


def back_substitute(work):
    """Solve R X = Q^H in place. X ends up in columns 8 to 15, scaled by 2^18 / d."""
    for i in range(LAYERS):
        d = work[i][i][0]
        if d < 256:
            for c in range(i + 1, 16):
                work[i][c] = (0, 0)
            continue
        precision = d.bit_length()
        top = (d << 17) >> precision
        m = ((1 << 33) - 1) // top
        for c in range(i + 1, LAYERS):
            value = work[i][c]
            work[i][c] = saturate_complex((rnd(value[0] * m, precision), rnd(value[1] * m, precision)), WORKSPACE_BITS)
        for c in range(LAYERS, 16):
            value = work[i][c]
            work[i][c] = saturate_complex((rnd(value[0] * m, precision - 2), rnd(value[1] * m, precision - 2)), WORKSPACE_BITS)

    for t in range(LAYERS - 1, 0, -1):
        for i in range(t - 1, -1, -1):
            e = (saturate(-work[i][t][0], 18), saturate(-work[i][t][1], 18))
            for c in range(LAYERS, 16):
                product = complex_product(e, work[t][c])
                value = work[i][c]
                work[i][c] = saturate_complex((rnd(65536 * value[0] + product[0], 16),
                                               rnd(65536 * value[1] + product[1], 16)), WORKSPACE_BITS)
    return [[work[l][LAYERS + m] for m in range(LAYERS)] for l in range(LAYERS)]


def gram_inverse(gram):
    """X, about 2^43 G^-1, from the Givens engine for one subband."""
    return back_substitute(givens_qr(load_workspace(gram)))


def form_weights(inverse, h, weight_shift=WEIGHT_SHIFT_RESET, muted=False):
    """Weights w[l][a] = sat(rnd(X H^H, shift + 16), 12) for estimates h[m][a]."""
    mask = antenna_mask(muted)
    bits = weight_shift + 16
    weights = []
    for l in range(LAYERS):
        row = []
        for a in range(ANTENNAS):
            if not mask[a]:
                row.append((0, 0))
                continue
            real = 0
            imag = 0
            for m in range(LAYERS):
                product = complex_product(inverse[l][m], (h[m][a][0], -h[m][a][1]))
                real += product[0]
                imag += product[1]
            row.append(saturate_complex((rnd(real, bits), rnd(imag, bits)), WEIGHT_BITS))
        weights.append(row)
    return weights


def formation(memory, carrier, weight_shift=WEIGHT_SHIFT_RESET, muted=False, lanes=4):
    """Weights of every subband, formed from the estimate memory of one slot.

    Returns a list of (gram, inverse, weights) per subband.
    """
    results = []
    for subband in range(carrier.subbands):
        h = memory[subband]
        gram = gram_matrix(h, lanes, muted)
        inverse = gram_inverse(gram)
        results.append((gram, inverse, form_weights(inverse, h, weight_shift, muted)))
    return results


# Floating-point zero-forcing reference

def zero_forcing_reference(h, weight_shift=WEIGHT_SHIFT_RESET, muted=False):
    """Ideal weights 2^(38 - shift) (H^H H)^-1 H^H as complex floats, w[l][a].

    The pseudo-inverse gives the same for a full-rank channel and stays defined for a
    rank-deficient one.
    """
    mask = numpy.array(antenna_mask(muted))
    matrix = numpy.array([[complex(*h[m][a]) for m in range(LAYERS)] for a in range(ANTENNAS)])
    matrix = matrix * mask[:, None]
    return numpy.linalg.pinv(matrix) * 2.0 ** (38 - weight_shift)


def weight_error(weights, h, weight_shift=WEIGHT_SHIFT_RESET, muted=False):
    """Figures of the fixed-point weights against the floating-point reference.

    Returns the relative weight error in dB, the residual interference of W H in dB
    below the wanted gain, and the number of weight parts at the 12-bit limit.
    """
    ideal = zero_forcing_reference(h, weight_shift, muted)
    fixed = numpy.array([[complex(*w) for w in row] for row in weights])
    relative = numpy.linalg.norm(fixed - ideal) / numpy.linalg.norm(ideal)
    matrix = numpy.array([[complex(*h[m][a]) for m in range(LAYERS)] for a in range(ANTENNAS)])
    response = fixed @ matrix / 2.0 ** (38 - weight_shift)
    wanted = numpy.diag(response)
    residual = response - numpy.diag(wanted)
    interference = numpy.sum(numpy.abs(residual) ** 2) / numpy.sum(numpy.abs(wanted) ** 2)
    limited = sum(1 for row in weights for w in row for part in w if part in (2047, -2048))
    return (20 * numpy.log10(relative), 10 * numpy.log10(interference), limited)
