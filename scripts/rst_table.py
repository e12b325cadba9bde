# ----------------------------------------------------------------------------
# rst_table.py: simple reStructuredText tables
# ----------------------------------------------------------------------------


def simple_table(headers, rows):
    """Lines of a simple table whose columns fit the widest cell."""
    widths = [max(len(header), *(len(row[index]) for row in rows)) for index, header in enumerate(headers)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(header.ljust(width) for header, width in zip(headers, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines
