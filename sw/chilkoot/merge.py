from dataclasses import dataclass
from fractions import Fraction

from .model import contributions, extract_key, fits72, row_passes


@dataclass(frozen=True)
class SlotResult:
    value: int
    flag: bool


def _combine(operator, old, new):
    if operator in ("SUM", "COUNT"):
        return old + new
    if operator == "MIN":
        return min(old, new)
    if operator == "MAX":
        return max(old, new)
    return 0


def _results(operators, totals):
    # The flag follows the exact total, never a record's reason, because overflow
    # evictions depend on row order.
    results = {}
    for key, (values, flags) in totals.items():
        results[key] = [SlotResult(value, flag or (operator in ("SUM", "COUNT") and not fits72(value)))
                        for operator, value, flag in zip(operators, values, flags)]
    return results


def merge(records, desc, aborted=()):
    aborted = set(aborted)
    operators = desc.operators
    totals = {}
    for record in records:
        if record.reason == "END" or (record.link, record.scan_id) in aborted:
            continue
        values = [0 if operator == "NONE" else value for operator, value in zip(operators, record.values)]
        if record.key not in totals:
            totals[record.key] = (values, [bool(flag) for flag in record.flags])
            continue
        old_values, old_flags = totals[record.key]
        totals[record.key] = ([_combine(operator, old, new) for operator, old, new in zip(operators, old_values, values)],
                              [old or bool(new) for old, new in zip(old_flags, record.flags)])
    return _results(operators, totals)


def reference(desc, rows_by_link):
    desc.validate()
    operators = desc.operators
    groups = rows_by_link.values() if isinstance(rows_by_link, dict) else rows_by_link
    totals = {}
    for rows in groups:
        for row in rows:
            if not row_passes(desc, row):
                continue
            key = extract_key(desc, row)
            pairs = contributions(desc, row)
            values = []
            for operator, (value, marked) in zip(operators, pairs):
                if operator == "COUNT":
                    values.append(1)
                elif operator == "NONE" or marked:
                    values.append(0)
                else:
                    values.append(value)
            marks = [marked for _, marked in pairs]
            if key not in totals:
                totals[key] = (values, marks)
                continue
            old_values, old_flags = totals[key]
            totals[key] = ([_combine(operator, old, new) for operator, old, new in zip(operators, old_values, values)],
                           [old or new for old, new in zip(old_flags, marks)])
    return _results(operators, totals)


def average(sum_result, count_result):
    total = sum_result.value if isinstance(sum_result, SlotResult) else sum_result
    count = count_result.value if isinstance(count_result, SlotResult) else count_result
    if count == 0:
        raise ZeroDivisionError("average of a group with no rows")
    return Fraction(total, count)

