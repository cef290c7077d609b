# Upsampler and fetch reference model

# Similarity weight by normalized distance in steps of 1/8 (shift 0)
SIMILARITY = [
    255, 253, 247, 238, 225, 210, 192, 174, 155, 135, 117, 99, 83, 68, 55, 44,
    35, 27, 20, 15, 11, 8, 6, 4, 3, 2, 1, 1, 1, 0, 0, 0,
]

# Reciprocal of a normalized weight sum, round(2^21 / (2048 + 16 * t + 8))
RECIPROCAL = [
    1020, 1012, 1004, 997, 989, 982, 975, 967, 960, 953, 946, 940, 933, 926, 920, 913,
    907, 901, 895, 889, 883, 877, 871, 865, 859, 854, 848, 843, 838, 832, 827, 822,
    817, 812, 807, 802, 797, 792, 787, 783, 778, 773, 769, 764, 760, 755, 751, 747,
    743, 738, 734, 730, 726, 722, 718, 714, 710, 707, 703, 699, 695, 692, 688, 684,
    681, 677, 674, 670, 667, 664, 660, 657, 654, 650, 647, 644, 641, 638, 635, 632,
    629, 626, 623, 620, 617, 614, 611, 608, 605, 603, 600, 597, 594, 592, 589, 586,
    584, 581, 579, 576, 574, 571, 569, 566, 564, 561, 559, 557, 554, 552, 550, 547,
    545, 543, 541, 538, 536, 534, 532, 530, 527, 525, 523, 521, 519, 517, 515, 513,
]


def grid_size(cfg):
    width1 = cfg["width_cells"]
    height1 = (cfg["height"] + 127) >> 7
    width2 = (width1 + 3) >> 2
    height2 = (height1 + 3) >> 2
    return width1, height1, width2, height2


def axis_level1(p, count):
    u = p - 64
    first = u >> 7
    frac = u & 127
    i0 = max(first, 0)
    i1 = min(first + 1, count - 1)
    w1 = 2 * frac + 1
    return i0, i1, 256 - w1, w1


def axis_level2(p, count):
    u = p - 256
    first = u >> 9
    frac = u & 511
    i0 = max(first, 0)
    i1 = min(first + 1, count - 1)
    w1 = 2 * frac + 1
    return i0, i1, 1024 - w1, w1


def interpolate(v0, v1, w1):
    # Weights of 1024, floor after adding half
    return v0 + ((w1 * (v1 - v0) + 512) >> 10)


def position_values(x, y, l1, l2, cfg, L):
    """Cells, distance weights, level-2 mean and blend weight of pixel (x, y)."""
    F = L - 4
    mask = (1 << L) - 1
    width1, height1, width2, height2 = grid_size(cfg)

    # Select the four nearest level-1 cells
    ix0, ix1, wx0, wx1 = axis_level1(x, width1)
    iy0, iy1, wy0, wy1 = axis_level1(y, height1)
    cells = []
    for j in (iy0, iy1):
        for i in (ix0, ix1):
            word = l1.get(j * 60 + i, 0)
            cells.append((word & mask, word >> (2 * L)))

    # Weight each cell by distance
    dw = []
    for wy in (wy0, wy1):
        for wx in (wx0, wx1):
            dw.append(min((wx * wy + 128) >> 8, 255))

    # Interpolate level 2 along y, then along x
    jx0, jx1, _, vx1 = axis_level2(x, width2)
    jy0, jy1, _, vy1 = axis_level2(y, height2)
    column_mean = []
    column_spread = []
    for i in (jx0, jx1):
        word0 = l2.get(jy0 * 16 + i, 0)
        word1 = l2.get(jy1 * 16 + i, 0)
        column_mean.append(interpolate(word0 & mask, word1 & mask, vy1))
        column_spread.append(interpolate((word0 >> L) & mask, (word1 >> L) & mask, vy1))
    b2 = interpolate(column_mean[0], column_mean[1], vx1)
    s2 = interpolate(column_spread[0], column_spread[1], vx1)

    # Blend weight falls with level-2 spread
    beta = cfg["beta_base"] - ((s2 * cfg["beta_slope"]) >> F)
    beta = min(max(beta, 0), 255)

    return {"cells": cells, "dw": dw, "b2": b2, "beta": beta}


def base_luma(l, pos, cfg, L):
    """Base log luma b of one pixel with log luma l."""
    shift = (28 - L) - cfg["sim_shift"]
    cells = pos["cells"]
    mean0 = cells[0][0]

    # Weight each cell by similarity and distance
    weights = []
    for k in range(4):
        mean, rs = cells[k]
        d = abs(l - mean)
        index = min((d * rs) >> shift, 31)
        weights.append((SIMILARITY[index] * pos["dw"][k]) >> 6)
    total = sum(weights)

    # Normalize the weighted deviations from cell 0
    if total == 0:
        b1 = l
    else:
        moment = 0
        for k in range(1, 4):
            moment += weights[k] * (cells[k][0] - mean0)
        n = 12 - total.bit_length()
        t = ((total << n) >> 4) & 127
        q = ((moment << n) * RECIPROCAL[t] + (1 << 20)) >> 21
        b1 = min(max(mean0 + q, 0), (1 << L) - 1)

    # Blend in level 2, which keeps b between b1 and b2
    b = b1 + (((pos["b2"] - b1) * pos["beta"]) >> 8)
    assert 0 <= b < (1 << L)
    return b
