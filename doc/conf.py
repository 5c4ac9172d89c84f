project = "Illkirch-MTT"
root_doc = "index"
exclude_patterns = ["_build"]
