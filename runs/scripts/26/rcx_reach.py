"""Coupling reach of the extraction rules"""

import re
import sys

RULES = "/opt/orfs/flow/platforms/asap7/rcx_patterns.rules"
SPACING = {2: 0.018, 3: 0.018, 4: 0.024, 5: 0.024, 6: 0.032, 7: 0.032}
WIDTH = {2: 0.018, 3: 0.018, 4: 0.024, 5: 0.024, 6: 0.032, 7: 0.032}
PITCH = {2: 0.036, 3: 0.036, 4: 0.048, 5: 0.048, 6: 0.064, 7: 0.064}


def read_tables(path=RULES):
    """Read every distance table as {(metal, context): [(distance, coupling, fringe, resistance)]}."""
    tables = {}
    title = None
    rows = []
    with open(path) as file:
        for line in file:
            line = line.strip()
            match = re.match(r"^Metal (\d+) (OVER|UNDER|DIAGUNDER|RESOVER)( \d+.*)$", line)
            if match:
                title = (int(match.group(1)), match.group(2) + match.group(3))
                rows = []
                continue
            if line.startswith("END DIST") and title:
                tables[title] = rows
                title = None
                continue
            fields = line.split()
            if title and len(fields) == 4 and re.match(r"^[-0-9.e]+$", fields[0]):
                rows.append(tuple(map(float, fields)))
    return tables


def reach(tables):
    """Give per metal the spacing where lateral coupling ends and where the tables end (um).

    The extraction interpolates between table rows, so coupling ends at the
    first row with none after the last row that has some. The tables' last
    row bounds any effect of a neighbour, fringe included.
    """
    result = {}
    for metal in SPACING:
        coupled_end = 0.0
        table_end = 0.0
        contexts = 0
        for (table_metal, context), rows in tables.items():
            if table_metal != metal or not context.startswith(("OVER", "UNDER")) or not rows:
                continue
            contexts += 1
            table_end = max(table_end, rows[-1][0])
            coupled = [row[0] for row in rows if row[1] > 0]
            if coupled:
                later = [row[0] for row in rows if row[0] > max(coupled)]
                coupled_end = max(coupled_end, min(later) if later else rows[-1][0])
        result[metal] = (coupled_end, table_end, contexts)
    return result


def crossing(tables, metal, other):
    """Give the overlap capacitance (fF) of one minimum-width wire of metal other crossing a wire of metal.

    It is the rise of the wire's capacitance per um from a lone wire over the
    substrate to one under or over the other metal, over the crossing wire's
    width. The fringe beside the crossing is not counted.
    """
    context = f"UNDER {other}" if other > metal else f"OVER {other}"
    lone = tables[(metal, "OVER 0")][-1][2]
    covered = tables[(metal, context)][-1][2]
    return (covered - lone) * 1000.0 * WIDTH[other]


def main():
    tables = read_tables(sys.argv[1] if len(sys.argv) > 1 else RULES)
    print("metal\tcontexts\tcoupling_ends_um\tx_spacing\tx_pitch\ttables_end_um\tx_spacing\tx_pitch")
    for metal, (coupled_end, table_end, contexts) in sorted(reach(tables).items()):
        print(f"M{metal}\t{contexts}\t{coupled_end:.3f}\t{coupled_end / SPACING[metal]:.1f}"
              f"\t{coupled_end / PITCH[metal]:.1f}\t{table_end:.3f}\t{table_end / SPACING[metal]:.1f}"
              f"\t{table_end / PITCH[metal]:.1f}")

    # Give the overlap of one crossing for each pair of adjacent metals
    print("\nvictim\tcrossed_by\toverlap_fF")
    for metal in sorted(SPACING):
        for other in (metal - 1, metal + 1):
            if other in SPACING:
                print(f"M{metal}\tM{other}\t{crossing(tables, metal, other):.5f}")


if __name__ == "__main__":
    main()
