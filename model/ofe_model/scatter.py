"""Forward scatter of the prior field into the prediction field."""

import numpy as np

from .blocks import (BLOCK_COLUMNS, COPIES, EMPTY, EMPTY_CODE, HALO_BLOCKS, OWN_BLOCKS,
                     U_LIMIT, V_LIMIT, WINDOW_BLOCKS, pack, unpack)


def sources(prior):
    """Scatter sources of an H/2 x 960 prior field.

    Returns a dict of flat int64 arrays, one entry per prior block whose code
    is not 0xFF: source column ``bx`` and row ``by``, saturated motion ``us``
    and ``vs``, ``code``, destination ``dbx`` and ``dby`` (not yet checked
    against the field) and ``block``, the 32-bit block that travels.
    """
    prior = np.asarray(prior, dtype=np.int64)
    rows, columns = prior.shape
    by, bx = np.divmod(np.arange(rows * columns), columns)
    u, v, code = unpack(prior.reshape(-1))
    keep = code != EMPTY_CODE
    bx, by, u, v, code = bx[keep], by[keep], u[keep], v[keep], code[keep]

    us = np.clip(u, -U_LIMIT, U_LIMIT)
    vs = np.clip(v, -V_LIMIT, V_LIMIT)
    return {
        "bx": bx,
        "by": by,
        "us": us,
        "vs": vs,
        "code": code,
        "dbx": bx + ((us + 64) >> 7),
        "dby": by + ((vs + 64) >> 7),
        "block": pack(us, vs, code),
    }


def wins(new, old):
    """True where source ``new`` beats source ``old`` for one slot.

    Both are dicts (or tuples of arrays) with ``us``, ``vs``, ``code``,
    ``bx`` and ``by``.  The order is larger ``|us| + |vs|``, then lower code,
    then lower source column, then lower source row.
    """
    new_motion = np.abs(new["us"]) + np.abs(new["vs"])
    old_motion = np.abs(old["us"]) + np.abs(old["vs"])
    return ((new_motion > old_motion)
            | ((new_motion == old_motion) & (new["code"] < old["code"]))
            | ((new_motion == old_motion) & (new["code"] == old["code"]) & (new["bx"] < old["bx"]))
            | ((new_motion == old_motion) & (new["code"] == old["code"]) & (new["bx"] == old["bx"])
               & (new["by"] < old["by"])))


def arbitrate(entries, rows, columns, column_offset=0):
    """Winner of every slot of a rows x columns field.

    ``entries`` is a dict as from :func:`sources`; destination column
    ``dbx - column_offset`` addresses the field.  Destinations outside the
    field are dropped.  Returns the field of blocks, EMPTY where no source
    lands.
    """
    column = entries["dbx"] - column_offset
    row = entries["dby"]
    inside = (column >= 0) & (column < columns) & (row >= 0) & (row < rows)
    slot = (row * columns + column)[inside]
    motion = (np.abs(entries["us"]) + np.abs(entries["vs"]))[inside]
    order = np.lexsort((entries["by"][inside], entries["bx"][inside], entries["code"][inside],
                        -motion, slot))
    slot = slot[order]
    first = np.ones(slot.size, dtype=bool)
    first[1:] = slot[1:] != slot[:-1]

    field = np.full(rows * columns, EMPTY, dtype=np.int64)
    field[slot[first]] = entries["block"][inside][order][first]
    return field.reshape(rows, columns)


def scatter(prior, height):
    """Prediction field (H/2 x 960 blocks, EMPTY for holes) of a prior field."""
    return arbitrate(sources(prior), height // 2, BLOCK_COLUMNS)


def _select(entries, mask):
    return {name: values[mask] for name, values in entries.items()}


def copy_entries(prior, copy):
    """Entries that reach copy ``copy``: its own sources and those its neighbours send.

    A copy sends an entry to its left neighbour when the destination lies
    left of its own first block plus eight, and to its right neighbour when
    it lies at or right of its last block minus seven, that is within 16
    columns of a strip boundary.  Returns a dict as from :func:`sources`
    with an extra ``link`` array: 0 own, -1 from the left, +1 from the right.
    """
    everything = sources(prior)
    owner = everything["bx"] // OWN_BLOCKS
    parts = []

    own = _select(everything, owner == copy)
    own["link"] = np.zeros(own["bx"].size, dtype=np.int64)
    parts.append(own)

    if copy > 0:
        left = _select(everything, owner == copy - 1)
        left = _select(left, left["dbx"] >= OWN_BLOCKS * copy - HALO_BLOCKS)
        left["link"] = np.full(left["bx"].size, -1, dtype=np.int64)
        parts.append(left)
    if copy < COPIES - 1:
        right = _select(everything, owner == copy + 1)
        right = _select(right, right["dbx"] < OWN_BLOCKS * (copy + 1) + HALO_BLOCKS)
        right["link"] = np.full(right["bx"].size, 1, dtype=np.int64)
        parts.append(right)

    return {name: np.concatenate([part[name] for part in parts]) for name in parts[0]}


def copy_ring(prior, copy, height):
    """Prediction field as copy ``copy`` builds it (H/2 x 256 window blocks).

    Only the copy's own sources and its neighbours' exchange entries take
    part, and destinations outside the image are dropped, so window blocks
    outside the image stay EMPTY.
    """
    entries = copy_entries(prior, copy)
    inside = (entries["dbx"] >= 0) & (entries["dbx"] < BLOCK_COLUMNS)
    entries = _select(entries, inside)
    offset = OWN_BLOCKS * copy - HALO_BLOCKS
    return arbitrate(entries, height // 2, WINDOW_BLOCKS, offset)
