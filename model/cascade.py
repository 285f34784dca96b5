# Synthetic soft cascade

import random

import numpy as np

import pde_model as model
import scene

SEED = 5111
LEAF_SCALE = 64
THRESHOLD = -128
CANDIDATES = 64
CANVAS_WIDTH = 256
CANVAS_HEIGHT = 128
PEOPLE_PER_CANVAS = 4
POSITIVE_CANVASES = 400
NEGATIVES_WANTED = 12000
NEGATIVES_LOW = 3000
MINING_CANVASES = 24
MINING_ROUNDS = 40

FEATURES = np.arange(1 << 10)
FEATURE_CHANNEL = FEATURES >> 7
FEATURE_X = (FEATURES >> 4) & 7
FEATURE_Y = FEATURES & 15


def canvas_values(image):
    return model.rebuild(model.block_sets(model.octave0_cells(image)))


def window_features(values, windows):
    """Node values of all 1,024 features (one row a window) at octave 0."""
    wx = np.array([w[0] for w in windows])[:, None]
    wy = np.array([w[1] for w in windows])[:, None]
    return values[FEATURE_CHANNEL[None, :], wy + FEATURE_Y[None, :], wx + FEATURE_X[None, :]] \
        .astype(np.uint8)


def all_windows(values):
    rows = model.window_rows(values.shape[1])
    columns = model.window_columns(values.shape[2])
    return [(wx, wy) for wy in range(rows) for wx in range(columns)]


def tree_leaves(tree, features):
    """Leaf of one tree for every row of a feature matrix."""
    f, t = tree.features, tree.thresholds
    b0 = (features[:, f[0]] >= t[0]).astype(np.int64)
    b1 = np.where(b0 == 1, features[:, f[2]] >= t[2], features[:, f[1]] >= t[1]).astype(np.int64)
    node = 3 + 2 * b0 + b1
    b2 = np.zeros_like(b0)
    for n in range(3, 7):
        b2 = np.where(node == n, features[:, f[n]] >= t[n], b2)
    return np.array(tree.leaves, dtype=np.int64)[4 * b0 + 2 * b1 + b2.astype(np.int64)]


def cascade_scores(trees, features, threshold):
    """Scores after the trees, and which rows the cascade has not rejected."""
    score = np.zeros(len(features), dtype=np.int64)
    alive = np.ones(len(features), dtype=bool)
    for tree in trees:
        score = np.where(alive, score + tree_leaves(tree, features), score)
        alive &= score >= threshold
    return score, alive


# Training samples

def positive_canvas(number):
    """A canvas with people on the window grid, give or take a pixel."""
    rng = np.random.RandomState(SEED + number)
    slots = rng.permutation(model.window_columns(CANVAS_WIDTH >> 2) // 10)[:PEOPLE_PER_CANVAS]
    people = []
    windows = []
    for slot in slots:
        wx = 10 * slot + rng.randint(0, 10)
        wy = rng.randint(0, model.window_rows(CANVAS_HEIGHT >> 2))
        people.append((4 * wx + rng.randint(-1, 2), 4 * wy + rng.randint(-1, 2)))
        windows.append((wx, wy))
    image = scene.street(SEED + 100000 + number, CANVAS_WIDTH, CANVAS_HEIGHT, people, rng.randint(0, 4))
    return image, windows


def negative_windows(values, people, rng, count):
    """Windows away from every person (two cells across or three down)."""
    far = [w for w in all_windows(values)
           if all(abs(w[0] - p[0]) >= 2 or abs(w[1] - p[1]) >= 3 for p in people)]
    picks = rng.permutation(len(far))[:count]
    return [far[i] for i in sorted(picks)]


def near_windows(values, people):
    """Windows one cell beside a person or two cells above or below."""
    near = []
    for px, py in people:
        for dy in range(-2, 3):
            for dx in range(-1, 2):
                wx, wy = px + dx, py + dy
                if (dx != 0 or abs(dy) == 2) and 0 <= wx < model.window_columns(values.shape[2]) \
                        and 0 <= wy < model.window_rows(values.shape[1]):
                    near.append((wx, wy))
    return near


def mined_negatives(trees, round_number):
    """Negatives from fresh canvases that the trees so far do not reject."""
    found = []
    for n in range(MINING_CANVASES):
        number = 1000 * (round_number + 1) + n
        rng = np.random.RandomState(SEED + 500000 + number)
        if n % 2:
            image, people = positive_canvas(200000 + number)
        else:
            image = scene.street(SEED + 300000 + number, CANVAS_WIDTH, CANVAS_HEIGHT, [],
                                 rng.randint(1, 6))
            people = []
        values = canvas_values(image)
        windows = negative_windows(values, people, rng, 1000) + near_windows(values, people)
        features = window_features(values, windows)
        _, alive = cascade_scores(trees, features, THRESHOLD)
        found.append(features[alive])
    return np.concatenate(found)


# Tree growth

def best_split(features, labels, weights, rows, candidates):
    """Feature and threshold of one node that best separate the weighted classes."""
    if len(rows) == 0:
        return int(candidates[0]), 128
    count = len(candidates)
    values = features[np.ix_(rows, candidates)].astype(np.int64) + 256 * np.arange(count)
    positive = np.where(labels[rows] > 0, weights[rows], 0).astype(np.float64)
    negative = np.where(labels[rows] > 0, 0, weights[rows]).astype(np.float64)
    cumulative = []
    for w in (positive, negative):
        histogram = np.bincount(values.ravel(), weights=np.repeat(w, count), minlength=256 * count)
        cumulative.append(np.cumsum(histogram.reshape(count, 256), axis=1))
    below_p = cumulative[0][:, :255]
    below_n = cumulative[1][:, :255]
    above_p = cumulative[0][:, 255:] - below_p
    above_n = cumulative[1][:, 255:] - below_n

    # Gentle boosting criterion, the weighted squared error removed by the split
    with np.errstate(divide="ignore", invalid="ignore"):
        gain = np.nan_to_num((below_p - below_n) ** 2 / (below_p + below_n)) \
            + np.nan_to_num((above_p - above_n) ** 2 / (above_p + above_n))
    best = int(np.argmax(gain))
    return int(candidates[best // 255]), best % 255 + 1


def leaf_value(labels, weights, rows, prior):
    """Weighted mean of the labels in a leaf, pulled towards zero by a prior weight."""
    positive = int(weights[rows][labels[rows] > 0].sum())
    negative = int(weights[rows][labels[rows] < 0].sum())
    total = positive + negative + prior
    value = (2 * LEAF_SCALE * (positive - negative) + total) // (2 * total)
    return max(-127, min(127, value))


def grow_tree(features, labels, weights, rows, rng):
    """One depth-3 tree; node n splits its windows between nodes 2n+1 and 2n+2."""
    nodes = [None] * 7
    groups = {0: rows}
    for node in range(7):
        members = groups[node]
        feature, threshold = best_split(features, labels, weights, members,
                                        np.array(rng.sample(range(1 << 10), CANDIDATES)))
        nodes[node] = (feature, threshold)
        high = features[members, feature] >= threshold
        low_child, high_child = (2 * node + 1, 2 * node + 2)
        groups[low_child] = members[~high]
        groups[high_child] = members[high]
    prior = int(weights[rows].sum()) // 128 + 1
    leaves = tuple(leaf_value(labels, weights, groups[7 + m], prior) for m in range(8))
    return model.Tree(tuple(n[0] for n in nodes), tuple(n[1] for n in nodes), leaves)


def sample_weights(labels, scores, positive_bias):
    # Use powers of two near exp(-label * score / LEAF_SCALE), since 64 / ln 2 is about 44
    exponent = np.where(labels > 0, positive_bias, 15) - (labels * scores) // 44
    return np.left_shift(np.int64(1), np.clip(exponent, 0, 30))


def build(progress=print):
    """The 512 trees of the synthetic cascade, the same for every run."""
    rng = random.Random(SEED)

    # Gather people and first negatives
    positives = []
    negatives = []
    for n in range(POSITIVE_CANVASES):
        image, people = positive_canvas(n)
        values = canvas_values(image)
        positives.append(window_features(values, people))
        negatives.append(window_features(values, near_windows(values, people)))
        if n < 120:
            negatives.append(window_features(values, negative_windows(
                values, people, np.random.RandomState(SEED + 700000 + n), 100)))
    negatives.append(mined_negatives([], 0))
    positive_features = np.concatenate(positives)
    negative_features = np.concatenate(negatives)[:NEGATIVES_WANTED]
    progress(f"cascade: {len(positive_features)} people, {len(negative_features)} background windows")

    features = np.concatenate([positive_features, negative_features])
    labels = np.concatenate([np.ones(len(positive_features), dtype=np.int64),
                             -np.ones(len(negative_features), dtype=np.int64)])
    scores = np.zeros(len(features), dtype=np.int64)
    positive_bias = 15 + int(np.log2(len(negative_features) / len(positive_features)) + 0.5)
    people = len(positive_features)
    trees = []
    mining_round = 0
    for k in range(model.TREES):
        weights = sample_weights(labels, scores, positive_bias)
        tree = grow_tree(features, labels, weights, np.arange(len(features)), rng)
        trees.append(tree)

        # Drop what the cascade rejects, as the lanes do
        scores += tree_leaves(tree, features)
        keep = scores >= THRESHOLD
        features, labels, scores = features[keep], labels[keep], scores[keep]

        # Mine fresh negatives when few are left
        if (labels < 0).sum() < NEGATIVES_LOW and mining_round < MINING_ROUNDS:
            mining_round += 1
            mined = mined_negatives(trees, mining_round)[:NEGATIVES_WANTED]
            mined_scores, _ = cascade_scores(trees, mined, THRESHOLD)
            features = np.concatenate([features, mined])
            labels = np.concatenate([labels, -np.ones(len(mined), dtype=np.int64)])
            scores = np.concatenate([scores, mined_scores])
        if k % 32 == 31 or k < 4:
            progress(f"cascade: tree {k + 1}, people kept {(labels > 0).sum()}/{people}, "
                     f"background kept {(labels < 0).sum()}, leaves {tree.leaves}")
    return trees
