# Design description of revision B

import argparse
import json


def main():
    parser = argparse.ArgumentParser(description="Write the design description of the patched RTL.")
    parser.add_argument("rtl", help="folder that holds the patched rtl/")
    parser.add_argument("output", help="design description to write")
    parser.add_argument("--design", default="design.json", help="design description of the frozen RTL")
    arguments = parser.parse_args()

    # Point the sources at the patched copy
    with open(arguments.design) as stream:
        design = json.load(stream)
    design["files"] = [f"{arguments.rtl}/{name}" for name in design["files"]]

    # Tell the bench which revision it checks
    design["bench"]["defines"] = ["REVISION_B"]

    with open(arguments.output, "w") as stream:
        json.dump(design, stream, indent=2)
        stream.write("\n")
    print(f"design_b: wrote {arguments.output} from {arguments.design} for the RTL in {arguments.rtl}")


if __name__ == "__main__":
    main()
