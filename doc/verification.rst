Beavertail-MVI verification plan
================================

The top-level testbench drives the four input streams with generated pictures,
programs the registers and compares every panel line with the Python reference
model. The model writes the expected data of each case into tests/cases/.

Test pictures
-------------

The model and the testbench compute the input pixels from one texture, and no
picture is stored. For frame f, the left view is ``L(x, y) = tex(x, y, f)`` and
the right view ``R(x, y) = tex(x + D(x, y), y, f)``, with D the case's
disparity in source pixels. The texture is constant over 4x4 source pixels::

    u = x >> 2;  w = y >> 2
    h = (u * 0x9E3779B1 + w * 0x7FEB352D + f * 0x846CA68B) mod 2**32
    h = h ^ (h >> 15)
    h = (h * 0x2C1B3C6D) mod 2**32
    h = h ^ (h >> 12)
    tex = h & 0x3FFFFFFF          # {R, G, B}

Disparity profiles:

=========== ====================================================
profile     D(x, y)
=========== ====================================================
zero        0
uniform112  112
step        0 for y < 16, 112 from y = 16 on
ramp        (x / 256) * 16, so 0 to 112 across the row
ramp_edges  240 for x < 128 or x >= W - 128, otherwise as ramp
=========== ====================================================

Expected data
-------------

For each rendered frame the model gives one CRC-32 per panel line (the CRC of
Python's zlib.crc32 over the 16 bytes of each beat's tdata, lowest byte first,
beats in order), and the field entries of each estimated frame. The files are
plain hexadecimal, one value a line, read with $readmemh.

Sequencing in the bench
-----------------------

The testbench sends estimation frame k and waits until FRAME_COUNT shows it
complete. It then sends render frame k (the same pictures) together with
estimation frame k+1, so render frame k uses the field of estimation frame k.
