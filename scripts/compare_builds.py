"""Compare one level's checkpoints between two build folders.

Databases and netlists must be equal byte for byte. The SPEF's *DATE line and the GDS's
modification and access dates (in its BGNLIB and BGNSTR records) are set aside before comparing.
Prints one line a file and exits 1 when any file differs or is missing from either build.
"""

import argparse
import hashlib
import pathlib
import struct
import sys

CHECKPOINTS = [
    "1_synth.v", "2_floorplan.odb", "3_pdn.odb", "4_place.odb", "5_cts.odb", "6_groute.odb",
    "6_route.odb", "6_eco.odb", "7_final.odb", "7_final.v", "7_final.spef", "7_final.gds",
]

# GDSII record types whose data is two dates of six 2-byte integers
DATED_RECORDS = {0x01, 0x05}


def gds_digest(path):
    """Digest of a GDS stream with the dates of BGNLIB and BGNSTR zeroed."""
    digest = hashlib.sha256()
    data = path.read_bytes()
    offset = 0
    while offset < len(data):
        if offset + 4 > len(data):
            raise ValueError(f"{path}: truncated record header at byte {offset}")
        length, record = struct.unpack(">HB", data[offset:offset + 3])
        if length < 4 or offset + length > len(data):
            raise ValueError(f"{path}: bad record length {length} at byte {offset}")
        chunk = data[offset:offset + length]
        if record in DATED_RECORDS:
            chunk = chunk[:4] + bytes(length - 4)
        digest.update(chunk)
        offset += length
        if record == 0x04:
            break
    return digest.hexdigest()


def text_digest(path, dated_prefix):
    digest = hashlib.sha256()
    with path.open("rb") as stream:
        for line in stream:
            if dated_prefix and line.startswith(dated_prefix):
                continue
            digest.update(line)
    return digest.hexdigest()


def digest(path):
    if path.suffix == ".gds":
        return gds_digest(path)
    if path.suffix == ".spef":
        return text_digest(path, b"*DATE")
    return text_digest(path, None)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("first", type=pathlib.Path, help="first build folder")
    parser.add_argument("second", type=pathlib.Path, help="second build folder")
    parser.add_argument("--level", required=True, help="rxe_tile or rxe_cluster")
    parser.add_argument("--from-stage", default="1_synth.v",
                        help="first checkpoint to compare, in flow order")
    arguments = parser.parse_args()

    if arguments.from_stage not in CHECKPOINTS:
        parser.error(f"unknown checkpoint {arguments.from_stage}")
    names = CHECKPOINTS[CHECKPOINTS.index(arguments.from_stage):]
    failures = 0
    for name in names:
        paths = [folder / arguments.level / name for folder in (arguments.first, arguments.second)]
        missing = [str(path) for path in paths if not path.is_file()]
        if missing:
            print(f"MISSING  {arguments.level}/{name}: {', '.join(missing)}")
            failures += 1
            continue
        digests = [digest(path) for path in paths]
        verdict = "same" if digests[0] == digests[1] else "DIFFERS"
        if verdict != "same":
            failures += 1
        print(f"{verdict:8} {arguments.level}/{name} {digests[0][:16]} {digests[1][:16]}")
    print(f"{len(names) - failures} of {len(names)} checkpoints the same")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
