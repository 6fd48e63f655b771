"""Phase reference symbol of DAB transmission mode I.

The figures are typed in from ETSI EN 300 401, clause 14.3.2 (tables for the
phase reference symbol in mode I). scripts/gen_prs_reference.py turns them
into the RTL table.
"""

# k_min, k', i, n for each block of 32 carriers
BLOCKS = [
    (-768, -768, 0, 1), (-736, -736, 1, 2), (-704, -704, 2, 0), (-672, -672, 3, 1),
    (-640, -640, 0, 3), (-608, -608, 1, 2), (-576, -576, 2, 2), (-544, -544, 3, 3),
    (-512, -512, 0, 2), (-480, -480, 1, 1), (-448, -448, 2, 2), (-416, -416, 3, 3),
    (-384, -384, 0, 1), (-352, -352, 1, 2), (-320, -320, 2, 3), (-288, -288, 3, 3),
    (-256, -256, 0, 2), (-224, -224, 1, 2), (-192, -192, 2, 2), (-160, -160, 3, 1),
    (-128, -128, 0, 1), (-96, -96, 1, 3), (-64, -64, 2, 1), (-32, -32, 3, 2),
    (1, 1, 0, 3), (33, 33, 3, 1), (65, 65, 2, 1), (97, 97, 1, 1),
    (129, 129, 0, 2), (161, 161, 3, 2), (193, 193, 2, 1), (225, 225, 1, 0),
    (257, 257, 0, 2), (289, 289, 3, 2), (321, 321, 2, 3), (353, 353, 1, 3),
    (385, 385, 0, 0), (417, 417, 3, 2), (449, 449, 2, 1), (481, 481, 1, 3),
    (513, 513, 0, 3), (545, 545, 3, 3), (577, 577, 2, 3), (609, 609, 1, 0),
    (641, 641, 0, 3), (673, 673, 3, 0), (705, 705, 2, 1), (737, 737, 1, 1),
]

# h(i, j) for j = 0..31
H = [
    [0, 2, 0, 0, 0, 0, 1, 1, 2, 0, 0, 0, 2, 2, 1, 1, 0, 2, 0, 0, 0, 0, 1, 1, 2, 0, 0, 0, 2, 2, 1, 1],
    [0, 3, 2, 3, 0, 1, 3, 0, 2, 1, 2, 3, 2, 3, 3, 0, 0, 3, 2, 3, 0, 1, 3, 0, 2, 1, 2, 3, 2, 3, 3, 0],
    [0, 0, 0, 2, 0, 2, 1, 3, 2, 2, 0, 2, 2, 0, 1, 3, 0, 0, 0, 2, 0, 2, 1, 3, 2, 2, 0, 2, 2, 0, 1, 3],
    [0, 1, 2, 1, 0, 3, 3, 2, 2, 3, 2, 1, 2, 1, 3, 2, 0, 1, 2, 1, 0, 3, 3, 2, 2, 3, 2, 1, 2, 1, 3, 2],
]


def carrier(position):
    """Carrier index k of output position p (0..1535)."""
    return position - 768 if position < 768 else position - 767


def phase_index(k):
    """Reference phase of carrier k in quarter turns (0..3)."""
    for k_min, k_ref, i, n in BLOCKS:
        if k_min <= k <= k_min + 31:
            return (H[i][k - k_ref] + n) % 4
    raise ValueError(f"carrier {k} carries no reference")


def phase_table():
    """Quarter-turn phase of every output position."""
    return [phase_index(carrier(p)) for p in range(1536)]


if __name__ == "__main__":
    table = phase_table()
    print(f"{len(table)} carriers, phase counts {[table.count(m) for m in range(4)]}")
