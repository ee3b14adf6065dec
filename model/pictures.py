import numpy as np

MASK32 = 0xFFFFFFFF

PROFILES = ("zero", "uniform112", "step", "ramp", "ramp_edges")


def texture(x, y, frame):
    """Texel {R, G, B} of source pixel (x, y) in frame `frame`, 30 bits.

    Works on integers or numpy arrays. Every product is reduced to 32 bits
    before the next step, as a 32-bit unsigned variable would be.
    """
    u = np.asarray(x, dtype=np.uint64) >> np.uint64(2)
    w = np.asarray(y, dtype=np.uint64) >> np.uint64(2)
    f = np.uint64(frame)
    h = (u * np.uint64(0x9E3779B1)) & np.uint64(MASK32)
    h = (h + ((w * np.uint64(0x7FEB352D)) & np.uint64(MASK32))) & np.uint64(MASK32)
    h = (h + ((f * np.uint64(0x846CA68B)) & np.uint64(MASK32))) & np.uint64(MASK32)
    h = h ^ (h >> np.uint64(15))
    h = (h * np.uint64(0x2C1B3C6D)) & np.uint64(MASK32)
    h = h ^ (h >> np.uint64(12))
    return (h & np.uint64(0x3FFFFFFF)).astype(np.int64)


def disparity(profile, x, y, width):
    """D(x, y) in source pixels."""
    x = np.asarray(x, dtype=np.int64)
    y = np.asarray(y, dtype=np.int64)
    if profile == "zero":
        return np.zeros_like(x + y)
    if profile == "uniform112":
        return np.full_like(x + y, 112)
    if profile == "step":
        return np.where(y < 16, 0, 112) + 0 * x
    if profile == "ramp":
        return (x // 256) * 16 + 0 * y
    if profile == "ramp_edges":
        # ramp with 240 pixels in the outer 128 pixels of each row end
        edge = (x < 128) | (x >= width - 128)
        return np.where(edge, 240, (x // 256) * 16) + 0 * y
    raise ValueError(f"unknown profile {profile}")


def views(profile, width, height, frame, rows=None, columns=None):
    """Left and right pictures (rows x columns arrays of 30-bit pixels).

    rows and columns default to the frame size. Pixels past it continue the
    same pictures, for the beats that a long row or a long frame sends.
    """
    rows = height if rows is None else rows
    columns = width if columns is None else columns
    y, x = np.mgrid[0:rows, 0:columns]
    left = texture(x, y, frame)
    right = texture(x + disparity(profile, x, y, width), y, frame)
    return left, right
