f303f4586e1c04146252489b9a6eb1e186f74936d20e8eec4f8c75e628dfaccc  6_final.def
