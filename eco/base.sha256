04da5fc8abffc32fa62584b87550852a7ad8bd8278c32cfb3c24b643fa0ae277  6_final.def
