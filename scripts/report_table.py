import sys
import traceback


def print_table(header, rows):
    rows = [[str(cell) for cell in row] for row in rows]
    widths = [max(len(str(header[column])), *(len(row[column]) for row in rows)) if rows else len(str(header[column]))
              for column in range(len(header))]
    line = "  ".join(str(title).ljust(width) for title, width in zip(header, widths))
    print(line.rstrip())
    print("  ".join("-" * width for width in widths))
    for row in rows:
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    print()


def finish(name, faults):
    if faults:
        for fault in faults[:40]:
            print(f"fault: {fault}")
        if len(faults) > 40:
            print(f"fault: ... and {len(faults) - 40} more")
        print(f"CHECK FAIL {name}: {faults[0]}" + (f" (and {len(faults) - 1} more)" if len(faults) > 1 else ""))
        return 1
    print(f"CHECK PASS {name}")
    return 0


def run(name, body):
    # anything the body cannot do is a failure, never a pass
    try:
        faults = body()
    except KeyboardInterrupt:
        print(f"CHECK FAIL {name}: interrupted")
        return 1
    except Exception as error:
        traceback.print_exc(file=sys.stdout)
        print(f"CHECK FAIL {name}: cannot run: {type(error).__name__}: {error}")
        return 1
    return finish(name, faults)
