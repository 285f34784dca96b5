# Synthetic scenes

import numpy as np

SPRITE_WIDTH = 32
SPRITE_HEIGHT = 64


def smooth_field(rng, width, height, spacing, low, high):
    """Random values on a grid of the given spacing, interpolated bilinearly in integers."""
    grid = rng.randint(low, high + 1, size=(height // spacing + 2, width // spacing + 2))
    y = np.arange(height)
    x = np.arange(width)
    y0 = y // spacing
    x0 = x // spacing
    fy = (y % spacing)[:, None]
    fx = (x % spacing)[None, :]
    top = grid[y0][:, x0] * (spacing - fx) + grid[y0][:, x0 + 1] * fx
    bottom = grid[y0 + 1][:, x0] * (spacing - fx) + grid[y0 + 1][:, x0 + 1] * fx
    return (top * (spacing - fy) + bottom * fy) // (spacing * spacing)


def background(rng, width, height):
    """Textured ground and walls: coarse shading, mid-scale texture, edges and grain."""
    luma = smooth_field(rng, width, height, 64, 40, 140)
    luma += smooth_field(rng, width, height, 16, -22, 22)
    luma += smooth_field(rng, width, height, 4, -9, 9)
    luma += rng.randint(-5, 6, size=(height, width))

    # Add horizontal markings and vertical wall edges
    for _ in range(rng.randint(0, 3)):
        top = rng.randint(0, height)
        thickness = rng.randint(2, 7)
        luma[top:top + thickness, :] += rng.randint(-35, 36)
    for _ in range(rng.randint(0, 4)):
        left = rng.randint(0, width)
        luma[:, left:] += rng.randint(-25, 26)
    return luma


def pedestrian(rng):
    """Luma and mask of an upright person, SPRITE_WIDTH by SPRITE_HEIGHT pixels."""
    y, x = np.mgrid[0:SPRITE_HEIGHT, 0:SPRITE_WIDTH]
    centre = 16 + rng.randint(-1, 2)

    # Head
    radius_x = rng.randint(4, 6)
    radius_y = radius_x + 1
    head_y = radius_y + rng.randint(0, 2)
    head = (x - centre) ** 2 * radius_y ** 2 + (y - head_y) ** 2 * radius_x ** 2 <= (radius_x * radius_y) ** 2

    # Torso and arms
    torso_top = head_y + radius_y + 1
    torso_bottom = torso_top + rng.randint(19, 25)
    half_width = rng.randint(5, 8)
    torso = (np.abs(x - centre) <= half_width) & (y >= torso_top) & (y < torso_bottom)
    arms = (np.abs(x - centre) > half_width) & (np.abs(x - centre) <= half_width + 2) \
        & (y >= torso_top + 2) & (y < torso_bottom - rng.randint(0, 4))

    # Legs, with a stride that opens towards the feet
    gap = rng.randint(1, 3)
    leg_width = rng.randint(4, 7)
    stride = rng.randint(0, 4)
    feet = SPRITE_HEIGHT - rng.randint(0, 3)
    spread = gap + (stride * (y - torso_bottom)) // max(1, feet - torso_bottom)
    legs = (y >= torso_bottom) & (y < feet) & (np.abs(x - centre) > spread) \
        & (np.abs(x - centre) <= spread + leg_width)

    mask = head | torso | arms | legs
    luma = np.where(head, rng.randint(170, 231), 0)
    luma = np.where(torso | arms, rng.randint(160, 236), luma)
    luma = np.where(legs, rng.randint(140, 221), luma)
    luma = luma - y // 8 + rng.randint(-6, 7, size=luma.shape)
    return luma, mask


def paste(image, luma, mask, left, top):
    height, width = image.shape
    sprite_height, sprite_width = luma.shape
    y0, x0 = max(0, top), max(0, left)
    y1, x1 = min(height, top + sprite_height), min(width, left + sprite_width)
    if y0 >= y1 or x0 >= x1:
        return
    region = image[y0:y1, x0:x1]
    part = (slice(y0 - top, y1 - top), slice(x0 - left, x1 - left))
    image[y0:y1, x0:x1] = np.where(mask[part], luma[part], region)


def distractor(rng):
    """A bright object that is not a person: a pole, a box or a lamp."""
    kind = rng.randint(0, 3)
    if kind == 0:
        height = rng.randint(56, 97)
        width = rng.randint(3, 8)
        mask = np.ones((height, width), dtype=bool)
    elif kind == 1:
        height = rng.randint(12, 33)
        width = rng.randint(20, 61)
        mask = np.ones((height, width), dtype=bool)
    else:
        radius = rng.randint(5, 13)
        y, x = np.mgrid[-radius:radius + 1, -radius:radius + 1]
        mask = x * x + y * y <= radius * radius
    luma = np.full(mask.shape, rng.randint(150, 231)) + rng.randint(-6, 7, size=mask.shape)
    return luma, mask


def finish(image):
    return np.clip(image, 0, 255).astype(np.uint8)


def street(seed, width, height, people, objects):
    """A scene with people and objects placed at random.

    A person is given by the top-left pixel of its sprite and an optional scale.
    """
    rng = np.random.RandomState(seed)
    image = background(rng, width, height)
    for _ in range(objects):
        luma, mask = distractor(rng)
        paste(image, luma, mask, rng.randint(-8, width), rng.randint(-8, height))
    for person in people:
        left, top = person[:2]
        scale = person[2] if len(person) > 2 else 1
        luma, mask = pedestrian(rng)
        luma = np.kron(luma, np.ones((scale, scale), dtype=luma.dtype))
        mask = np.kron(mask, np.ones((scale, scale), dtype=bool))
        paste(image, luma, mask, left, top)
    return finish(image)


# Blocks that reach the extremes of the transform

EXTREME_CELLS = {
    "DC max": lambda x, y: True,
    "AC01 max": lambda x, y: x <= 2,
    "AC01 min": lambda x, y: x >= 5,
    "AC10 max": lambda x, y: y <= 2,
    "AC10 min": lambda x, y: y >= 5,
    "AC20 max": lambda x, y: y <= 1 or y >= 6,
    "AC20 min": lambda x, y: 2 <= y <= 5,
    "AC11 max": lambda x, y: (x <= 2 and y <= 2) or (x >= 5 and y >= 5),
    "AC11 min": lambda x, y: (x >= 5 and y <= 2) or (x <= 2 and y >= 5),
}


def extreme_block(name, cell_pixels=4, texture="flat"):
    """Luma of one 8x8-cell block whose bright cells drive one coefficient to an extreme.

    The flat texture makes the luma channel reach the extreme exactly. The diagonal
    textures, stripes two pixels wide, give a gradient magnitude of 255 inside the
    bright regions, all in bin 1 ("rising") or bin 4 ("falling").
    """
    size = 8 * cell_pixels
    y, x = np.mgrid[0:size, 0:size]
    bright = np.vectorize(EXTREME_CELLS[name])(x // cell_pixels, y // cell_pixels)
    if texture == "rising":
        bright &= ((x + y) >> 1) % 2 == 1
    elif texture == "falling":
        bright &= ((x - y) >> 1) % 2 == 1
    return np.where(bright, 255, 0).astype(np.uint8)


def extremes_image(width, height, blocks, cell_pixels=4):
    """Blocks given as (pattern name, texture), left to right and top to bottom, on black."""
    image = np.zeros((height, width), dtype=np.uint8)
    size = 8 * cell_pixels
    per_row = width // size
    for i, (name, texture) in enumerate(blocks):
        top, left = size * (i // per_row), size * (i % per_row)
        image[top:top + size, left:left + size] = extreme_block(name, cell_pixels, texture)
    return image
