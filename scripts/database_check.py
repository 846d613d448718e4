"""ok and MISS lines, and database loading, for the project's own checks on odb databases."""
import os
import sys

import odb

misses = []


def check(condition, message):
    print(("ok    " if condition else "MISS  ") + message)
    if not condition:
        misses.append(message)


def load(path):
    if not os.path.isfile(path):
        print(f"MISS  no database at {path}")
        sys.exit(1)
    database = odb.dbDatabase.create()
    try:
        odb.read_db(database, path)
    except Exception as error:
        print(f"MISS  cannot read {path}: {error}")
        sys.exit(1)
    if database.getChip() is None:
        print(f"MISS  no design in {path}")
        sys.exit(1)
    return database, database.getChip().getBlock()
